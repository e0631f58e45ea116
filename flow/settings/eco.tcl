# ==============================================================================
# settings/eco.tcl
# Threshold voltage swap settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Gate slack classes, in ps of setup slack at the slow corner
# ------------------------------------------------------------------------------
# A cell whose worst path keeps vt_upper_slack moves to RVT, one between the
# two bounds moves from SLVT to LVT, and one under vt_lower_slack stays.
set vt_upper_slack    120
set vt_lower_slack    30
set vt_setup_reserve  10
set vt_slvt_limit     32.0
set vt_repair_rounds  8
