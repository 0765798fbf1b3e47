{
 "top": "rxe_top",
 "files": [
  "build/eco1/src/rtl/rxe_pkg.sv",
  "build/eco1/src/rtl/rxe_sync.sv",
  "build/eco1/src/rtl/rxe_clock_gate.sv",
  "build/eco1/src/rtl/rxe_crossing.sv",
  "build/eco1/src/rtl/rxe_ring_node.sv",
  "build/eco1/src/rtl/rxe_sram_256x128.sv",
  "build/eco1/src/rtl/rxe_sram_256x64.sv",
  "build/eco1/src/rtl/rxe_ccb_store.sv",
  "build/eco1/src/rtl/rxe_input_buffer.sv",
  "build/eco1/src/rtl/rxe_option_parser.sv",
  "build/eco1/src/rtl/rxe_segment_compare.sv",
  "build/eco1/src/rtl/rxe_segment_update.sv",
  "build/eco1/src/rtl/rxe_command_build.sv",
  "build/eco1/src/rtl/rxe_engine.sv",
  "build/eco1/src/rtl/rxe_reset_sync.sv",
  "build/eco1/src/rtl/rxe_credit_buffer.sv",
  "build/eco1/src/rtl/rxe_merge.sv",
  "build/eco1/src/rtl/rxe_output_port.sv",
  "build/eco1/src/rtl/rxe_dispatch.sv",
  "build/eco1/src/rtl/rxe_top.sv"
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
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rxe_tb",
  "files": [
   "build/eco1/src/model/rxe_model_pkg.sv",
   "build/eco1/src/model/rxe_stimulus_pkg.sv",
   "build/eco1/src/tb/rxe_tb_pkg.sv",
   "build/eco1/src/tb/rxe_scoreboard_pkg.sv",
   "build/eco1/src/tb/rxe_test_pkg.sv",
   "build/eco1/src/tb/rxe_desc_driver.sv",
   "build/eco1/src/tb/rxe_output_monitor.sv",
   "build/eco1/src/tb/rxe_ring_bfm.sv",
   "build/eco1/src/tb/rxe_test.sv",
   "build/eco1/src/tb/rxe_tb.sv"
  ],
  "inc": [
   "build/eco1/src/tb"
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
   "+test=challenge"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco1/src/model/rxe_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "rxe_engine"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rxe_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_mseg_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
