# ==============================================================================
# cell_models.tcl
# Simulation models of the kit's cells from Liberty
# ==============================================================================
# yosys -c tests/scan/cell_models.tcl, with CELL_MODELS naming the output.
# Clock gates are described by a state table, which read_liberty cannot
# model, so they come from clock_gate_cells.sv instead.

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach view [list \
        asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty -ignore_miss_func $lib_dir/$view
    }
}

write_verilog -noattr $::env(CELL_MODELS)
