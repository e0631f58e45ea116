# ==============================================================================
# settings/common.tcl
# Design-wide settings of the portrush flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set macro_masters {fakeram_256x64 fakeram_256x128}

# Cells kept out of every repair: the platform's smallest drives crowd the
# pins, and flops without a scan twin must not come back. Hold buffers stay.
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFF*_ASAP7_75t_* SDFL*_ASAP7_75t_*}
set hold_cells     {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Clock wires are estimated on M5, which carries the tree, from the first
# timing-driven placement on; the platform's mean value is over twice as
# resistive.
set clock_wire_layer  M5

# Hold slack kept in hand by every repair after the tree, in ps
set hold_margin      2
