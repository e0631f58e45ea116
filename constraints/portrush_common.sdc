# ==============================================================================
# portrush_common.sdc
# Drivers, loads, crossings and derates for every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# ------------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------------
# clk and hclk are asynchronous. Command, data and request words cross into
# clk through two-flop synchronisers or stay stable until acknowledged, so a
# crossing needs only a bound of one clk period and no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Acknowledge, core reset state and read data return to hclk the same way and
# are bounded to one hclk period.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have only a typical view, so their own delays take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_256x64/fakeram_256x64 fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {fakeram_256x64/fakeram_256x64 fakeram_256x128/fakeram_256x128}]
