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

# The stage that this pass starts from and the one it saves; the scan stage
# runs it again after the functional ECO
if {![info exists shift_stages]} {
    set shift_stages {route eco_shift}
}
lassign $shift_stages shift_from shift_to
load_stage $shift_from extracted
set reports $build/reports
file mkdir $reports

report_worst_slack -min > $reports/${shift_to}_before.rpt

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

# Scan input ends first, to a wider margin. Sign-off read run 22's worst
# scan path 6.3 ps later at capture than the flow did, past the 5 ps margin,
# and a scan path keeps hundreds of ps of setup slack in both modes, so the
# wider margin costs only hold cells. The repair cannot pick ends, so for
# this call alone every other hold check is taken out of timing; the
# exceptions are taken back before the repair of all ends that follows.
# They live in this session alone; the reports below and sign-off read the
# shift constraints whole.
set other_ends {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
        lappend other_ends $pin
    }
}
set_false_path -hold -to $other_ends
set_false_path -hold -to [all_outputs]
hook_shift_hold_repair $platform/rcx_patterns.rules $eco_scan_hold_margin
unset_path_exceptions -hold -to $other_ends
unset_path_exceptions -hold -to [all_outputs]

hook_shift_hold_repair $platform/rcx_patterns.rules $eco_hold_margin
foreach inst $held {
    $inst setDoNotTouch 0
}
read_extraction

report_checks -corner fast -path_delay min -group_path_count 20 > $reports/${shift_to}_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 20 >> $reports/${shift_to}_hold.rpt
report_worst_slack -min > $reports/${shift_to}_wns.rpt
save_stage $shift_to
