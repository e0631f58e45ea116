// ============================================================================
// files.f : RTL sources of portrush in compile order
// ============================================================================

// Wrappers
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv

// Lane units
rtl/stage_register.sv
rtl/crc8_hash.sv
rtl/way_select.sv
rtl/hash_remainders.sv
rtl/list_index.sv
rtl/lane_input.sv
rtl/lane_output.sv
rtl/lane_config.sv
rtl/outer_parser.sv
rtl/tunnel_parser.sv
rtl/route_key.sv
rtl/push_header.sv
rtl/sid_placement.sv
rtl/fragment_check.sv
rtl/fragment_size.sv
rtl/fragment_overlay.sv
rtl/portrush_lane.sv

// Table access and top
rtl/ahb_slave.sv
rtl/command_dispatcher.sv
rtl/portrush.sv
