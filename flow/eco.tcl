# ==============================================================================
# eco.tcl
# Engineering change on the routed database
# ==============================================================================
# FLOW_ECO names the edit script, which runs between the two halves of an
# incremental route, so only the nets that it touches are routed again.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage route
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
source $::env(FLOW_ECO)
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $droute_iterations
global_connect

save_stage eco
