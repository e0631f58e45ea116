{
 "top": "portrush",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/stage_register.sv",
  "rtl/crc8_hash.sv",
  "rtl/way_select.sv",
  "rtl/hash_remainders.sv",
  "rtl/list_index.sv",
  "rtl/lane_input.sv",
  "rtl/lane_output.sv",
  "rtl/lane_config.sv",
  "rtl/outer_parser.sv",
  "rtl/tunnel_parser.sv",
  "rtl/route_key.sv",
  "rtl/push_header.sv",
  "rtl/sid_placement.sv",
  "rtl/fragment_check.sv",
  "rtl/fragment_size.sv",
  "rtl/fragment_overlay.sv",
  "rtl/portrush_lane.sv",
  "rtl/ahb_slave.sv",
  "rtl/command_dispatcher.sv",
  "rtl/portrush.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ahb_hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "portrush_tb",
  "files": [
   "model/portrush_model.sv",
   "tb/portrush_traffic.sv",
   "tb/portrush_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=commands",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=review",
   "+test=length_overflow",
   "+test=identification"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/portrush_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings/common.tcl",
  "sdc": [
   "constraints/portrush_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_pass_rate_gps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
