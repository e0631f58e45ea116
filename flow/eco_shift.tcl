# ==============================================================================
# eco_shift.tcl
# Hold repair of the routed design in scan shift mode
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1

# The stages before time the functional mode alone, in which scan_in and
# the reset bypass carry no hold check. Shift mode is repaired here, ahead of
# the functional ECO, so that the functional repair comes last.
set ::env(FLOW_SDC) constraints/portrush_shift.sdc
load_stage route extracted
set reports $build/reports
file mkdir $reports

report_worst_slack -min > $reports/eco_shift_before.rpt

# ------------------------------------------------------------------------------
# Hold repair in shift
# ------------------------------------------------------------------------------
# This session cannot see functional setup. On runs 12 and 13 the
# shift repair sized functional buffers down to hold cells and put slew
# buffers on them, and functional setup fell from +17.9 to -128.3 ps before
# the functional ECO. Every cell present is therefore held, the repair only
# adds hold cells at ends that miss, and slew and load are left to the
# functional ECO that follows.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
hook_shift_hold_repair $platform/rcx_patterns.rules $eco_hold_margin
foreach inst $held {
    $inst setDoNotTouch 0
}
read_extraction

report_checks -corner fast -path_delay min -group_path_count 20 > $reports/eco_shift_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 20 >> $reports/eco_shift_hold.rpt
report_worst_slack -min > $reports/eco_shift_wns.rpt
save_stage eco_shift
