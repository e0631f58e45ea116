# ==============================================================================
# portrush_shift.sdc
# Scan shift mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode holds every scan flop on SI and bypasses the reset synchroniser
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/portrush_common.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: lanes, reset and chains 0 to 30
# ------------------------------------------------------------------------------
set core [at_mean_arrival clk]
set core_inputs  [get_ports {rst_n ing*_valid ing*_window[*] ing*_meta[*] dep*_ready}]
set core_outputs [get_ports {dep*_valid dep*_window[*] dep*_length[*] dep*_consumed[*] dep*_meta[*] ing*_ready}]
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_inputs  [get_ports scan_in[$chain]]
    lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ------------------------------------------------------------------------------
# hclk: AHB-Lite slave and chain 31
# ------------------------------------------------------------------------------
set fabric [at_mean_arrival hclk]
set fabric_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[31]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[31]}]
set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs
