# ==============================================================================
# settings/cts.tcl
# Clock tree settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer      BUFx16f_ASAP7_75t_SL
set cts_max_skew         30
set sram_clock_buffer    BUFx12_ASAP7_75t_SL
set sram_clock_lift      2
