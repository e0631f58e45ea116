# ==============================================================================
# floorplan.tcl
# Outline, macro band, pins and taps of portrush
# ==============================================================================

source flow/setup.tcl
load_netlist $::env(FLOW_NETLIST)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Flops are counted at the area of their scan twin, which replaces them below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_area   [expr {($cell_area + $macro_area) / $core_utilisation}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] 2.16]
set core_width  [snap [expr {$core_area / $core_height}] $placement_grid]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um at %.0f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $core_utilisation}]]

# The outline is frozen with the RTL. A netlist that no longer fits it at the
# utilisation limit stops the flow rather than moving the outline.
lassign $frozen_core core_width core_height
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: frozen core %.3f x %.3f um, utilisation %.1f%%" \
    $core_width $core_height [expr {100 * $utilisation}]]
if {$utilisation > $frozen_utilisation_limit} {
    error [format "the netlist fills %.1f%% of the frozen core, over %.0f%%" \
        [expr {100 * $utilisation}] [expr {100 * $frozen_utilisation_limit}]]
}

# The band holds 21 columns and 11 channels, with room at both ends for the
# logic that reaches the short edges.
set column_width 16.72
set band_width [expr {21 * $column_width + 11 * $band_channel}]
if {$band_width + 2 * $band_end_room > $core_width} {
    error [format "macro band of %.2f um does not fit the core width of %.2f um" $band_width $core_width]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macro band
# ------------------------------------------------------------------------------
# Lane 0 runs from the west end to the centre, lane 1 mirrors it. Columns face
# each other in pairs across a channel; N has its pins on the west edge and FN
# on the east edge. Both policies stand in the centre column and face the
# channel west of it.
set lane0_columns {
    {vni_way0 vni_way1} FN  channel  {vni_way2 vni_way3} N
    route_way0 FN  channel  route_way1 N
    route_way2 FN  channel  route_way3 N
    sid_way0   FN  channel  sid_way1   N
    sid_way2   FN  channel  sid_way3   N
    channel
}

proc find_macro {lane table} {
    global block
    set prefix [expr {$lane == 0 ? "u_lane0" : "g_second_lane.u_lane1"}]
    set inst [$block findInst $prefix.u_$table.u_macro]
    if {$inst eq "NULL"} {
        error "no macro $prefix.u_$table.u_macro"
    }
    return $inst
}

# Stacked macros stand apart by stack_gap: abutted, the lower one's
# obstruction hems in the upper one's first M4 pin.
proc place_column {tables x orient} {
    global band_bottom stack_gap
    set y $band_bottom
    foreach {lane table} $tables {
        set inst [find_macro $lane $table]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation [expr {$orient eq "N" ? "R0" : "MY"}] -exact
        set y [expr {$y + [[$inst getMaster] getHeight] / double($::dbu) + $stack_gap}]
    }
}

set centre      [expr {$core_margin + $core_width / 2}]
set band_height [expr {84.0 + $stack_gap}]
set band_bottom [expr {$core_margin + [snap [expr {($core_height - $band_height) / 2}] 2.16]}]

# Lane 0 west of the centre column
set x [expr {$centre - $column_width / 2}]
foreach item [lreverse $lane0_columns] {
    switch -- $item {
        N - FN  { set orient $item }
        channel { set x [expr {$x - $band_channel}] }
        default {
            set x [snap [expr {$x - $column_width}] $placement_grid]
            place_column [concat {*}[lmap table $item {list 0 $table}]] $x $orient
        }
    }
}
set band_west $x

# Centre column and lane 1, mirrored
set x [snap [expr {$centre - $column_width / 2}] $placement_grid]
place_column {0 policy 1 policy} $x N
set x [expr {$x + $column_width}]
foreach item [lreverse [lrange $lane0_columns 0 end-1]] {
    switch -- $item {
        N       { set orient FN }
        FN      { set orient N }
        channel { set x [expr {$x + $band_channel}] }
        default {
            set x [snap $x $placement_grid]
            place_column [concat {*}[lmap table $item {list 1 $table}]] $x $orient
            set x [expr {$x + $column_width}]
        }
    }
}
set band_east $x
puts [format "Macro band: x %.3f to %.3f (%.2f um), y %.3f to %.3f" \
    $band_west $band_east [expr {$band_east - $band_west}] $band_bottom [expr {$band_bottom + $band_height}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# ------------------------------------------------------------------------------
# Rows, halos and taps
# ------------------------------------------------------------------------------
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels hold the address drivers, read-data receivers and compares of
# their ways. A partial blockage keeps the placer from packing them solid,
# which would starve the macro pins of routing. It stops short of the row
# ends, whose taps it may not cover.
set channel_inset [expr {round(($macro_halo + 0.216) * $dbu)}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set facing [expr {$edge + ($pins_east ? 1 : -1) * round($band_channel * $dbu)}]
    foreach other $macros {
        set side [$other getBBox]
        if {$pins_east && [$side xMin] >= $edge} {
            set facing [expr {min($facing, [$side xMin])}]
        } elseif {!$pins_east && [$side xMax] <= $edge} {
            set facing [expr {max($facing, [$side xMax])}]
        }
    }
    set x0 [expr {min($edge, $facing) + $channel_inset}]
    set x1 [expr {max($edge, $facing) - $channel_inset}]
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setMaxDensity $channel_density
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each lane's handshake and metadata pins sit next to the centre line and its
# window follows, byte 0 first. Inputs and outputs share one slot pitch on
# both long edges, so bit b of a window leaves at the x where it entered.
# Pins are placed by their centre, so each is drawn back onto the die edge
suppress_message PPL 70

proc lane_pins {side lane} {
    if {$side eq "north"} {
        set pins [list ing${lane}_ready ing${lane}_valid]
        for {set bit 63} {$bit >= 0} {incr bit -1} { lappend pins ing${lane}_meta\[$bit\] }
        set head [llength $pins]
        for {set bit 1023} {$bit >= 0} {incr bit -1} { lappend pins ing${lane}_window\[$bit\] }
    } else {
        set pins [list dep${lane}_ready dep${lane}_valid]
        foreach bus {length consumed} {
            for {set bit 7} {$bit >= 0} {incr bit -1} { lappend pins dep${lane}_${bus}\[$bit\] }
        }
        for {set bit 63} {$bit >= 0} {incr bit -1} { lappend pins dep${lane}_meta\[$bit\] }
        set head [llength $pins]
        for {set bit 1023} {$bit >= 0} {incr bit -1} { lappend pins dep${lane}_window\[$bit\] }
    }
    return [list $head $pins]
}

# Slots from the centre outwards; the first four hold clk and rst_n. The slots
# fill each half of the edge and every pin is snapped to its own track, so
# neighbours stand four or five tracks apart.
set head_slots 86
set slots [expr {4 + $head_slots + 1024}]
set slot_pitch [expr {($core_width / 2 - $band_end_room) / $slots}]
if {$slot_pitch < 2 * $long_edge_track} {
    error "the long edges have no room for the window pins"
}
set track_offset [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $long_edge_layer]] getGridX] 0]
set centre_track [expr {$track_offset / double($dbu) + [snap [expr {$centre - $track_offset / double($dbu)}] $long_edge_track]}]

proc slot_x {lane slot} {
    global centre_track slot_pitch long_edge_track
    set sign [expr {$lane == 0 ? -1 : 1}]
    expr {$centre_track + $sign * [snap [expr {$slot * $slot_pitch}] $long_edge_track]}
}

foreach {side y} [list north $die_height south 0] {
    foreach lane {0 1} {
        lassign [lane_pins $side $lane] head pins
        set slot 4
        foreach pin [lrange $pins 0 $head-1] {
            place_pin -pin_name $pin -layer $long_edge_layer -location [list [slot_x $lane $slot] $y] -force_to_die_boundary
            incr slot
        }
        set slot [expr {4 + $head_slots}]
        foreach pin [lrange $pins $head end] {
            place_pin -pin_name $pin -layer $long_edge_layer -location [list [slot_x $lane $slot] $y] -force_to_die_boundary
            incr slot
        }
    }
}
place_pin -pin_name clk   -layer $long_edge_layer -location [list [slot_x 0 1] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $long_edge_layer -location [list [slot_x 1 1] $die_height] -force_to_die_boundary

# Short edges: AHB-Lite west around hclk, scan east in chain order
proc short_edge {pins x} {
    global die_height short_edge_pitch short_edge_layer
    set y [expr {$die_height / 2 - ([llength $pins] - 1) * $short_edge_pitch / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $short_edge_layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $short_edge_pitch}]
    }
}

set west {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match ahb_* $name]} { lappend west $name }
}
set west [lsort -dictionary $west]
set half [expr {[llength $west] / 2}]
short_edge [concat [lrange $west 0 $half-1] hclk [lrange $west $half end]] 0

set east {scan_en test_mode}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend east scan_in\[$chain\] scan_out\[$chain\]
}
short_edge $east $die_width

# ------------------------------------------------------------------------------
# Power grid and scan flops
# ------------------------------------------------------------------------------
source flow/pdn.tcl
source flow/scan.tcl
swap_scan_flops

save_stage floorplan
