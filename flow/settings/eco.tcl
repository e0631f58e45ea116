# ==============================================================================
# settings/eco.tcl
# Routed repair and threshold voltage swap settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------
# Margins in ps. Hold repaired on global routes read up to 7 ps better than
# sign-off did on the routed layout, and on run 44 the project's routed check
# read hold 7 ps under the repair's own figure (-2.1 against +5.0 ps), so the
# hold margin covers that spread.
set eco_setup_margin  5
set eco_hold_margin   8

# Scan inputs in shift mode get a wider hold margin (ps): on run 22 sign-off
# read one scan path 5.3 ps worse than the flow, which missed by 0.27 ps.
set eco_scan_hold_margin 15

# Slew and capacitance margins in percent. At 0 the reset bypass net read
# 4.5 ps over the 320 ps slew limit at sign-off, and at 10 a repair buffer
# driving 120 um read 6 ps over.
set eco_slew_margin   20
set eco_cap_margin    10
set eco_slew_limit    288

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

# A swap that leaves a slew above vt_slew_ceiling ps on any pin of its output
# nets is taken back. The swap slows drivers after the limit repair, and
# sign-off read a slew of 322 ps where this extraction read 307 (run 18),
# against the limit of 320 ps.
set vt_slew_ceiling   288
