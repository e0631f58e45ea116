# ==============================================================================
# settings/cts.tcl
# Clock tree settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------------------
# Gated registers are cut into regions of about gate_region_size registers,
# and each clock gate gets one copy in every region where it has registers.
# An enable net spanning more than enable_root_span um gets a root buffer.
set gate_region_size     200
set enable_fanout        8
set enable_buffer        BUFx6f_ASAP7_75t_L
set enable_root_buffer   BUFx12f_ASAP7_75t_L
set enable_root_span     50

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Fanout and cell of each level from the scan flops up; the port drives at
# most the last fanout. An SE pin is about 1 fF. Leaves of 32 on BUFx6f
# loaded the nets above them to 395 ps of slew at SS (run 39).
set scan_enable_fanouts  {24 12 8}
set scan_enable_buffers  {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Where SE pins are sparse, in the macro band's channels, 24 of them spread
# over 200 um and broke the slew limit; leaf groups span at most this (um)
set scan_enable_leaf_span 60

# Above the leaves a net spans at most this (um): a repair buffer on a top
# net still drove 211 um and read 336 ps of slew at sign-off (run 21)
set scan_enable_upper_span 150

# The port's buffer, and the slew and load margin (percent) of the repair
# on the tree's nets, which no later repair sees. Sign-off read routed slews
# up to 5% above the extraction (run 18), and placement estimates
# differ further on nets across the macro band.
set scan_enable_root_buffer  BUFx16f_ASAP7_75t_R
set scan_enable_slew_margin  25

# No gate copy drives more than this many registers, so that it needs no
# buffer behind it
set gate_copy_limit      48

# nor do its registers span more than this (um, width plus height): copies
# whose registers spread over 80 to 160 um drove them at up to 133 ps of
# clock slew at TT, against sign-off's 60 ps (run 44)
set gate_copy_span       40

# Inverter that restores a scan_out's polarity where a chain's tail stops
# behind an odd count of shared inverters
set scan_tail_inverter   INVx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Cells of the tile tree by level from the root, leaf tiles no larger than
# clock_leaf_tile um, and the leaf buffer by the count of its sinks
set clock_tree_cells     {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_tile      {16 11}
set clock_leaf_cells     {{8 BUFx4_ASAP7_75t_SL} {20 BUFx8_ASAP7_75t_SL} {1000 BUFx12_ASAP7_75t_SL}}
set clock_upper_layers   M6-M7
set clock_segment        50
set clock_repeater       BUFx16f_ASAP7_75t_SL

# Clock gates by the count of registers they drive
set clock_gate_cells     {{8 ICGx2_ASAP7_75t_SL} {16 ICGx3_ASAP7_75t_SL} {32 ICGx4_ASAP7_75t_SL} {1000 ICGx5_ASAP7_75t_SL}}

# Registers without a clock gate hang on a buffer for each group of up to
# clock_group_size within clock_group_span um, as gated ones hang on a gate
set clock_group_size     24
set clock_group_span     30
set clock_group_cell     BUFx4_ASAP7_75t_SL

set sram_clock_buffer    BUFx12_ASAP7_75t_SL
set sram_clock_lift      2
set sram_clock_lead      60

# Port registers are held to within port_window ps of the mean clock arrival
# in the flow's placement estimate, which reads arrivals about 1.17 times
# sign-off's (run 10: 64.8 ps here for 57.6 ps there), against sign-off's
# 35.7 ps (5% of the period); the rest is left for routing. A cell that
# joins late or early port registers to the tree may be tapped anew from a
# tree net whose driver lies within port_window_reach um: the
# port_window_trials nets that promise the best arrival, counting
# port_window_wire ps a um of new wire, are each tried and timed, and the
# best stays where it brings the port registers below the cell at least
# port_window_gain ps nearer the mean. No net takes over port_window_taps
# new taps a pass.
set port_window_ports    {ing* dep*}
set port_window          20
set port_window_passes   4
set port_window_reach    100
set port_window_wire     0.5
set port_window_trials   3
set port_window_gain     5
set port_window_taps     2

# The DC clock gates set up their enable about 45 ps later than the others
set gate_dont_use        {ICGx*DC_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Port buffers step up this list, slowest last, while their setup slack stays
# above input_setup_reserve ps
set input_delay_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set input_setup_reserve  100
# and a step that leaves less than input_setup_floor ps of setup slack at the
# slow corner is taken back
set input_setup_floor    25
