# ==============================================================================
# handoff.tcl
# Abstract, parasitics and constraints of portrush
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/final.odb
set handoff $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole die. The pins keep
# their own shapes, and VDD and VSS carry the block's grid up to the M9
# straps on which the chip's bumps land.
write_abstract_lef -bloat_occupied_layers $handoff/portrush.lef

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
# Both modes are read before either is written. Each picks its budgets'
# reference register from the arrivals of the corners above.
foreach mode {func shift} {
    read_sdc -mode $mode constraints/portrush_$mode.sdc
}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc $handoff/portrush_$mode.sdc
}
