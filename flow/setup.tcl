# ==============================================================================
# setup.tcl
# Libraries, views, design and constraints for every stage
# ==============================================================================

foreach settings {common floorplan place cts route eco finish} {
    source flow/settings/$settings.tcl
}

# Options that only the layout tool in use knows stay with its own files
set hook_place_options {}
proc hook_spend_slack {} {}
if {[file exists tools/hooks.tcl]} {
    source tools/hooks.tcl
}

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Corners and libraries
# ------------------------------------------------------------------------------
# The standard cells come first because the first library sets the units (ps).
# The SRAMs have one typical view, which serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
proc read_views {} {
    global platform macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
}

# ------------------------------------------------------------------------------
# Stage input and output
# ------------------------------------------------------------------------------
proc load_netlist {netlist} {
    read_views
    read_verilog $netlist
    link_design portrush
    read_constraints
}

proc load_stage {stage {parasitics none}} {
    global build
    read_db $build/$stage.odb
    read_constraints $parasitics
}

# Behind the clock tree the port budgets count from the register nearest the
# mean clock arrival, which the constraints pick once clock_tree_built is set.
# They pick it from the arrivals at the time of reading, so the parasitics
# come first: read on bare wires, the routed layout's budgets counted from a
# register 20 ps ahead of the mean, and an input path that met by 11 ps in
# the flow missed by 2 ps at sign-off.
proc read_constraints {{parasitics none}} {
    global platform
    source $platform/setRC.tcl
    # M8 and M9 carry only the grid. The platform gives them no resistance,
    # which stops the grid analysis, so the extraction rules' values are set.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer $::clock_wire_layer
    # Run 12's clock tree stage read the routed table paths 30 to 80 ps too
    # well on the layer values alone. Where the layout tool can estimate from
    # the extraction rules, it does so from here on.
    if {[llength [info procs hook_estimate_rules]]} {
        hook_estimate_rules $platform/rcx_patterns.rules
    }
    # Without the routing layers the rules left four nets in five of the
    # placed design unestimated, and those were timed by their pins alone
    # (run 40's placed design); with them, about one in a thousand. The
    # netlist has no tracks before the floorplan makes them.
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
    switch -- $parasitics {
        none           {}
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extracted      { read_extraction }
        default        { error "unknown parasitics $parasitics" }
    }
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# The timer sees an extraction only once it is read back from SPEF. Run 12's
# routed reports skipped that step and showed the global-route estimate
# (-104.9 ps) where the extracted layout read -30.2 ps.
proc read_extraction {} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/extracted_[pid].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
}

proc save_stage {stage} {
    global build
    write_db  $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
}
