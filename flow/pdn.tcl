# ==============================================================================
# pdn.tcl
# Power grid of portrush, M1 to M9
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid straps} {
    foreach strap $straps {
        lassign $strap layer width pitch offset
        add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset \
            -spacing [expr {$pitch / 2 - $width}]
    }
}

proc cut_pitch {lower} {
    global via_cut_pitch
    if {[dict exists $via_cut_pitch $lower]} {
        set pitch [dict get $via_cut_pitch $lower]
        return [list -cut_pitch [list $pitch $pitch]]
    }
    return {}
}

# ------------------------------------------------------------------------------
# Logic strips
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core $logic_straps
add_straps core $mesh_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
foreach {lower upper} {M5 M6 M6 M7 M7 M8 M8 M9} {
    add_pdn_connect -grid core -layers [list $lower $upper] {*}[cut_pitch $lower]
}

# ------------------------------------------------------------------------------
# Macro band
# ------------------------------------------------------------------------------
# Over the macros the window and key wires need the M5 to M7 tracks, so the
# straps there are sparser. M5 straps cross every macro's M4 supply pins.
define_pdn_grid -name band -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $band_grid_halo]
add_straps band $band_straps
add_pdn_connect -grid band -layers {M4 M5}
foreach {lower upper} {M5 M6 M6 M7 M7 M8} {
    add_pdn_connect -grid band -layers [list $lower $upper] {*}[cut_pitch $lower]
}

pdngen
