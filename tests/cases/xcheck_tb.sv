`timescale 1ns/1ps

module xcheck_tb;

  import rxe_pkg::*;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 8.0;
  localparam real RESET_NS = 100.0;

  // outputs are judged once the resets have passed their synchronizers and the port registers
  localparam real SETTLE_NS = 60.0;
  localparam int RUN_CYCLES = 1500;
  localparam int REPORT_LIMIT = 20;
  localparam int READY_WAIT = 200;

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
  logic [CMD_BITS-1:0] cmd0_data;
  logic cmd1_valid;
  logic [CMD_BITS-1:0] cmd1_data;
  logic evt_valid;
  logic [EVT_BITS-1:0] evt_data;
  logic ring_in_valid;
  logic ring_in_first;
  logic ring_in_last;
  logic [RING_BITS-1:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic ring_out_last;
  logic [RING_BITS-1:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  bit judging;
  int core_checked;
  int ring_checked;
  int unknown;
  int events;
  int ring_words;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(2.1);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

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
    .cmd0_ready(1'b1),
    .cmd0_data(cmd0_data),
    .cmd1_valid(cmd1_valid),
    .cmd1_ready(1'b1),
    .cmd1_data(cmd1_data),
    .evt_valid(evt_valid),
    .evt_ready(1'b1),
    .evt_data(evt_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  function automatic void conclude();
    $display("xcheck: %0d core and %0d ring cycles checked, %0d events, %0d ring words, %0d unknown", core_checked,
             ring_checked, events, ring_words, unknown);
    $finish;
  endfunction

  // control outputs of each clock domain
  always @(posedge clk_core)
    if (judging) begin
      core_checked++;
      if ($isunknown({desc0_ready, desc1_ready, cmd0_valid, cmd1_valid, evt_valid, scan_out})) begin
        unknown++;
        $error("unknown core output at %0.3f ns: desc0_ready %b desc1_ready %b cmd0_valid %b cmd1_valid %b evt_valid %b scan_out %b",
               $realtime, desc0_ready, desc1_ready, cmd0_valid, cmd1_valid, evt_valid, scan_out);
        if (unknown >= REPORT_LIMIT)
          conclude();
      end
      if (evt_valid === 1'b1)
        events++;
    end

  always @(posedge clk_ring)
    if (judging) begin
      ring_checked++;
      if ($isunknown({ring_out_valid, ring_out_first, ring_out_last})) begin
        unknown++;
        $error("unknown ring output at %0.3f ns: ring_out_valid %b ring_out_first %b ring_out_last %b", $realtime,
               ring_out_valid, ring_out_first, ring_out_last);
        if (unknown >= REPORT_LIMIT)
          conclude();
      end
      if (ring_out_valid === 1'b1)
        ring_words++;
    end

  // a descriptor port that never takes its beat ends the run
  task automatic await_ready(int port);
    for (int wait_cycles = 0; wait_cycles < READY_WAIT; wait_cycles++) begin
      @(posedge clk_core);
      if ((port == 0 ? desc0_ready : desc1_ready) === 1'b1)
        return;
    end
    $error("desc%0d_ready not high for %0d cycles", port, READY_WAIT);
    conclude();
  endtask

  // a segment to a closed connection, which the engine punts
  function automatic desc_t punted(int engine, int slot, int tag);
    desc_t first;
    first = '0;
    first.engine = 3'(engine);
    first.slot = 10'(slot);
    first.seq = 32'h1000 * 32'(tag + 1);
    first.flags = 8'(1 << FLAG_ACK);
    first.pay_len = 16'd64;
    first.tag = 12'(tag);
    return first;
  endfunction

  task automatic ring_word(logic first, logic last, logic [31:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_last = last;
    ring_in_data = data;
  endtask

  initial begin
    judging = 1'b0;
    core_checked = 0;
    ring_checked = 0;
    unknown = 0;
    events = 0;
    ring_words = 0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    desc0_valid = 1'b0;
    desc0_data = '0;
    desc1_valid = 1'b0;
    desc1_data = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_last = 1'b0;
    ring_in_data = '0;

    #(SETTLE_NS);
    judging = 1'b1;
    #(RESET_NS - SETTLE_NS);
    rst_ring_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;

    // reads of the top's ID and an engine's STATUS
    repeat (4) @(posedge clk_ring);
    for (int node = 0; node < 2; node++) begin
      ring_word(1'b1, 1'b0, {4'(node), RING_REG_READ, 5'd0, node == 0 ? REG_ID : REG_STATUS});
      ring_word(1'b0, 1'b0, 32'd0);
      ring_word(1'b0, 1'b1, 32'd0);
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_last = 1'b0;

    // after the scrub, one segment for each engine from each port
    repeat (400) @(posedge clk_core);
    for (int engine = 0; engine < 8; engine++) begin
      @(negedge clk_core);
      desc0_valid = 1'b1;
      desc0_data = punted(engine, 5, engine);
      await_ready(0);
    end
    @(negedge clk_core);
    desc0_valid = 1'b0;
    for (int engine = 0; engine < 8; engine++) begin
      @(negedge clk_core);
      desc1_valid = 1'b1;
      desc1_data = punted(engine, 9, 8 + engine);
      await_ready(1);
    end
    @(negedge clk_core);
    desc1_valid = 1'b0;

    while (core_checked < RUN_CYCLES)
      @(posedge clk_core);
    judging = 1'b0;
    if (events < 16)
      $error("only %0d of 16 events seen, so the outputs were not exercised", events);
    if (ring_words < 6)
      $error("only %0d of 6 ring words came back", ring_words);
    conclude();
  end

endmodule
