# ==============================================================================
# route.tcl
# Global and detailed routing of portrush on M2 to M7
# ==============================================================================

source flow/setup.tcl
source flow/path_classes.tcl
set ::clock_tree_built 1
load_stage cts placement

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals stay within M1 to M7 and M8 and M9 carry only the grid. M1 holds the
# cell pins and rails, so routes start on M2 and M1 serves pin access alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_iterations
check_antennas

# Extraction drops the router's patches, so the stage is saved first
save_stage route

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
read_extraction
report_path_classes $reports/route_classes.rpt
report_checks -corner slow -path_delay max -group_path_count 20 > $reports/route_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $reports/route_hold.rpt
report_worst_slack -max > $reports/route_wns.rpt
report_worst_slack -min >> $reports/route_wns.rpt
report_tns >> $reports/route_wns.rpt
report_design_area > $reports/route_area.rpt
