# ==============================================================================
# handoff.tcl
# Abstract, netlist, parasitics and constraints of portrush
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/final.odb
set handoff $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $handoff/portrush.lef
write_verilog $handoff/portrush.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The rules hold a single model, so every corner gets the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/portrush.spef
foreach corner $::env(HANDOFF_CORNERS) {
    file copy -force $handoff/portrush.spef $handoff/portrush_$corner.spef
}
file delete $handoff/portrush.spef

# The port budgets count from clock arrivals on the extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $handoff/portrush_$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------
foreach mode {func shift} {
    read_sdc -mode $mode constraints/portrush_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $handoff/portrush_$mode.sdc
}
