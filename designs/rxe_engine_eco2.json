{
 "top": "rxe_engine",
 "files": [
  "build/eco2/src/rtl/rxe_pkg.sv",
  "build/eco2/src/rtl/rxe_sync.sv",
  "build/eco2/src/rtl/rxe_clock_gate.sv",
  "build/eco2/src/rtl/rxe_crossing.sv",
  "build/eco2/src/rtl/rxe_ring_node.sv",
  "build/eco2/src/rtl/rxe_sram_256x128.sv",
  "build/eco2/src/rtl/rxe_sram_256x64.sv",
  "build/eco2/src/rtl/rxe_ccb_store.sv",
  "build/eco2/src/rtl/rxe_input_buffer.sv",
  "build/eco2/src/rtl/rxe_option_parser.sv",
  "build/eco2/src/rtl/rxe_segment_compare.sv",
  "build/eco2/src/rtl/rxe_segment_update.sv",
  "build/eco2/src/rtl/rxe_command_build.sv",
  "build/eco2/src/rtl/rxe_engine.sv"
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
   "build/eco2/src/rtl/rxe_reset_sync.sv",
   "build/eco2/src/rtl/rxe_credit_buffer.sv",
   "build/eco2/src/rtl/rxe_merge.sv",
   "build/eco2/src/rtl/rxe_output_port.sv",
   "build/eco2/src/rtl/rxe_dispatch.sv",
   "build/eco2/src/rtl/rxe_top.sv",
   "build/eco2/src/model/rxe_model_pkg.sv",
   "build/eco2/src/model/rxe_stimulus_pkg.sv",
   "build/eco2/src/tb/rxe_tb_pkg.sv",
   "build/eco2/src/tb/rxe_scoreboard_pkg.sv",
   "build/eco2/src/tb/rxe_test_pkg.sv",
   "build/eco2/src/tb/rxe_desc_driver.sv",
   "build/eco2/src/tb/rxe_output_monitor.sv",
   "build/eco2/src/tb/rxe_ring_bfm.sv",
   "build/eco2/src/tb/rxe_test.sv",
   "build/eco2/src/tb/rxe_tb.sv"
  ],
  "inc": [
   "build/eco2/src/tb"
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
   "+test=latency",
   "+test=challenge",
   "+test=timestamp"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.engine_slot[0].engine_core"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco2/src/model/rxe_model_pkg.sv",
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
