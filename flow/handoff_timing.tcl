# ==============================================================================
# handoff_timing.tcl
# Liberty timing model of portrush at one corner
# ==============================================================================

source flow/settings/common.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(FLOW_BUILD)
set handoff  $::env(HANDOFF_DIR)
set corner   $::env(HANDOFF_CORNER)

# ------------------------------------------------------------------------------
# Libraries of this corner alone
# ------------------------------------------------------------------------------
# Each corner is written in a session of its own. With both corners loaded,
# the fast model took its minimum clock period from the slow corner.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------
# FLOW_SDC holds the functional constraints without the inputs' driving cell.
# The parasitics come before the constraints, which pick the port budgets'
# reference register from the clock arrivals at reading.
set ::clock_tree_built 1
read_db $build/final.odb
read_spef $handoff/portrush_$corner.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model is timed as sign-off times the block, so the tool's own delay
# options that sign-off lacks are turned off here
if {[file exists tools/view_hooks.tcl]} {
    source tools/view_hooks.tcl
    hook_view_timing
}
write_timing_model -library_name portrush_$corner $handoff/portrush_$corner.lib
