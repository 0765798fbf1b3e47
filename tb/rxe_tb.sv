`timescale 1ns/1ps

module rxe_tb;

  import rxe_pkg::*;
  import rxe_tb_pkg::*;
  import rxe_scoreboard_pkg::*;

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic desc0_valid;
  logic desc0_ready;
  logic [DESC_BITS-1:0] desc0_data;
  logic desc1_valid;
  logic desc1_ready;
  logic [DESC_BITS-1:0] desc1_data;
  logic cmd0_valid;
  logic cmd0_ready;
  logic [CMD_BITS-1:0] cmd0_data;
  logic cmd1_valid;
  logic cmd1_ready;
  logic [CMD_BITS-1:0] cmd1_data;
  logic evt_valid;
  logic evt_ready;
  logic [EVT_BITS-1:0] evt_data;
  logic ring_in_valid;
  logic ring_in_first;
  logic ring_in_last;
  logic [RING_BITS-1:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic ring_out_last;
  logic [RING_BITS-1:0] ring_out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // clocks
  real ring_phase_ns;

  initial begin
    real value;
    clk_core = 1'b0;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    forever #((shift_clocks ? SHIFT_PERIOD_NS : period_ns) / 2.0) clk_core = ~clk_core;
  end

  initial begin
    int unsigned seed;
    clk_ring = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = 0.25 + real'((seed * 37) % 61) / 10.0;
    #(ring_phase_ns);
    forever #((shift_clocks ? SHIFT_PERIOD_NS : ring_period_ns) / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_reset_cycles <= rst_core_n ? 0 : core_reset_cycles + 1;
    scoreboard::settle_tick();
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_cycles <= rst_ring_n ? 0 : ring_reset_cycles + 1;
  end

  // resets seen at the pins
  always @(rst_core_n) begin
    core_reset_active = !rst_core_n;
    if (rst_core_n)
      scoreboard::flush();
    else
      core_reset_fall_ns = $realtime;
  end

  // the design's own assertions would judge the random state of power-up, so
  // they are switched on once both resets have been applied and released
  initial begin
    $assertoff(0, dut);
    wait (rst_core_n === 1'b0 && rst_ring_n === 1'b0);
    wait (rst_core_n === 1'b1 && rst_ring_n === 1'b1);
    $asserton(0, dut);
  end

  // design
  rxe_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .desc0_valid(desc0_valid),
    .desc0_ready(desc0_ready),
    .desc0_data(desc0_data),
    .desc1_valid(desc1_valid),
    .desc1_ready(desc1_ready),
    .desc1_data(desc1_data),
    .cmd0_valid(cmd0_valid),
    .cmd0_ready(cmd0_ready),
    .cmd0_data(cmd0_data),
    .cmd1_valid(cmd1_valid),
    .cmd1_ready(cmd1_ready),
    .cmd1_data(cmd1_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus and checks
  rxe_desc_driver u_desc0 (
    .clk(clk_core),
    .port(1'b0),
    .valid(desc0_valid),
    .data(desc0_data),
    .ready(desc0_ready)
  );

  rxe_desc_driver u_desc1 (
    .clk(clk_core),
    .port(1'b1),
    .valid(desc1_valid),
    .data(desc1_data),
    .ready(desc1_ready)
  );

  rxe_output_monitor u_cmd0 (
    .clk(clk_core),
    .stream(2'(STREAM_CMD0)),
    .valid(cmd0_valid),
    .data(cmd0_data),
    .ready(cmd0_ready)
  );

  rxe_output_monitor u_cmd1 (
    .clk(clk_core),
    .stream(2'(STREAM_CMD1)),
    .valid(cmd1_valid),
    .data(cmd1_data),
    .ready(cmd1_ready)
  );

  rxe_output_monitor u_evt (
    .clk(clk_core),
    .stream(2'(STREAM_EVT)),
    .valid(evt_valid),
    .data({96'd0, evt_data}),
    .ready(evt_ready)
  );

  rxe_ring_bfm u_ring (
    .clk(clk_ring),
    .reset_n(rst_ring_n),
    .in_valid(ring_in_valid),
    .in_first(ring_in_first),
    .in_last(ring_in_last),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_first(ring_out_first),
    .out_last(ring_out_last),
    .out_data(ring_out_data)
  );

  rxe_test u_test (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .scan_in(scan_in)
  );

  // stop early once the failures pile up
  always @(posedge clk_core)
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d failed checks", error_count);
      $error("testbench stopped at %0d failed checks", error_count);
      $finish;
    end

endmodule
