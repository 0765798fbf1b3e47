{
 "top": "rxe_engine",
 "files": [
  "rtl/rxe_pkg.sv",
  "rtl/rxe_sync.sv",
  "rtl/rxe_clock_gate.sv",
  "rtl/rxe_crossing.sv",
  "rtl/rxe_ring_node.sv",
  "rtl/rxe_sram_256x128.sv",
  "rtl/rxe_sram_256x64.sv",
  "rtl/rxe_ccb_store.sv",
  "rtl/rxe_input_buffer.sv",
  "rtl/rxe_option_parser.sv",
  "rtl/rxe_segment_compare.sv",
  "rtl/rxe_segment_update.sv",
  "rtl/rxe_command_build.sv",
  "rtl/rxe_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_ring",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "core_reset",
  "active": "high",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_reset",
   "active": "high",
   "sync": true
  }
 ],
 "bench": {
  "top": "rxe_tb",
  "files": [
   "rtl/rxe_reset_sync.sv",
   "rtl/rxe_credit_buffer.sv",
   "rtl/rxe_merge.sv",
   "rtl/rxe_output_port.sv",
   "rtl/rxe_dispatch.sv",
   "rtl/rxe_top.sv",
   "model/rxe_model_pkg.sv",
   "model/rxe_stimulus_pkg.sv",
   "tb/rxe_tb_pkg.sv",
   "tb/rxe_scoreboard_pkg.sv",
   "tb/rxe_test_pkg.sv",
   "tb/rxe_desc_driver.sv",
   "tb/rxe_output_monitor.sv",
   "tb/rxe_ring_bfm.sv",
   "tb/rxe_test.sv",
   "tb/rxe_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ack_stream",
   "+test=forwarding",
   "+test=sequence",
   "+test=options",
   "+test=backpressure",
   "+test=resets",
   "+test=ring",
   "+test=window",
   "+test=latency"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.engine_slot[0].engine_core"
 },
 "spec": "doc/specification.rst",
 "model": "model/rxe_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rxe_engine_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
