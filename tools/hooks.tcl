# ==============================================================================
# hooks.tcl
# Options of laypnr beyond OpenROAD's, by flow step
# ==============================================================================

# Placement: times the ports against the latency of the tree still to come
set hook_place_options {-virtual_cts}

# Routed repair: laypnr repairs on extracted wires, routes the changes again
# and takes back a round that made timing worse, in one command. The slew and
# capacitance margins go to its design rule repair, in percent. Its first
# round gives setup slack above 1% of the period for area.
proc hook_routed_repair {rules setup_margin hold_margin {slew_margin 0} {cap_margin 0}} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin -recover \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# Power: setup repair and timing-driven placement give the slack beyond
# their target back for area and power (laypnr's own setting)
proc hook_spend_slack {} {
    set_opt_config -spend_slack 1
}

# Estimates: laypnr foretells extraction from the rules once they are read
proc hook_estimate_rules {rules} {
    set_extraction_rules_file $rules
}

# Shift-mode hold repair: hold cells only, at ends that miss, no limit repair
proc hook_shift_hold_repair {rules hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin 0 -hold_margin $hold_margin -skip_design \
        -hold_args {-hold_missed_only}
}
