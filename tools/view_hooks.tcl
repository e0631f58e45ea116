# ==============================================================================
# view_hooks.tcl
# Options of laypnr for the hand-off timing views
# ==============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, and sign-off's timer times them one at a time. The views follow
# sign-off: with laypnr's default, one AO332 in the hold path of
# ahb_hwdata[26] read 28 ps faster, and the slow view's hold there was
# 32.8 ps more demanding than the block (run 21).
proc hook_view_timing {} {
    set_joint_inputs 0
}
