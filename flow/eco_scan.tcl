# ==============================================================================
# eco_scan.tcl
# Shift-mode hold repair again after the functional ECO
# ==============================================================================

# The functional ECO's routed repair, which also recovers area, left a shift
# hold path at -2.8 ps at FF in run 36. The shift pass runs once more on its
# database, holding every standing cell, and adds hold cells only where shift
# misses its margins.
set shift_stages {eco eco_scan}
source flow/eco_shift.tcl
