# ==============================================================================
# hooks.tcl
# Options of laypnr beyond OpenROAD's, by flow step
# ==============================================================================

# Placement: times the ports against the latency of the tree still to come
set hook_place_options {-virtual_cts}

# Clock tree: laypnr's builder spends skew on data paths unless bounded
set hook_cts_options [list -max_skew $cts_max_skew]
