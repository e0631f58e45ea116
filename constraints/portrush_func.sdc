# ==============================================================================
# portrush_func.sdc
# Functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 714  [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/portrush_common.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: ingress windows (north) and deparser (south)
# ------------------------------------------------------------------------------
set core [at_mean_arrival clk]
set lane_inputs  [get_ports {ing*_valid ing*_window[*] ing*_meta[*] dep*_ready}]
set lane_outputs [get_ports {dep*_valid dep*_window[*] dep*_length[*] dep*_consumed[*] dep*_meta[*] ing*_ready}]
set_input_delay  {*}$core -max 285 $lane_inputs
set_input_delay  {*}$core -min 0   $lane_inputs
set_output_delay {*}$core -max 320 $lane_outputs
set_output_delay {*}$core -min 0   $lane_outputs

# rst_n is asserted asynchronously and reaches only the first stage of the
# reset synchroniser while test_mode is low. It is bounded to one clk period
# and has no hold check. The bound needs an arrival at the port, which a zero
# input delay gives.
set_input_delay  {*}$core 0 [get_ports rst_n]
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# hclk: AHB-Lite slave (west)
# ------------------------------------------------------------------------------
set fabric [at_mean_arrival hclk]
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric -max 1000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Scan ports (east)
# ------------------------------------------------------------------------------
# Chains 0 to 30 shift on clk and chain 31 on hclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in  scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}
set_input_delay  {*}$core   0 [get_ports $core_scan_in]
set_output_delay {*}$core   0 [get_ports $core_scan_out]
set_input_delay  {*}$fabric 0 [get_ports scan_in[31]]
set_output_delay {*}$fabric 0 [get_ports scan_out[31]]

# scan_en is low in this mode, so no scan flop loads SI and scan_out carries
# no functional value. The chain ends are timed in shift mode.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to   [get_ports scan_out[*]]
