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
hook_routed_repair $platform/rcx_patterns.rules 0 $eco_hold_margin $eco_slew_margin $eco_cap_margin

report_checks -corner fast -path_delay min -group_path_count 20 > $reports/eco_shift_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 20 >> $reports/eco_shift_hold.rpt
report_worst_slack -min > $reports/eco_shift_wns.rpt
save_stage eco_shift
