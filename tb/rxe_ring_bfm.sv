`timescale 1ns/1ps

module rxe_ring_bfm (
  input logic clk,
  input logic reset_n,
  output logic in_valid,
  output logic in_first,
  output logic in_last,
  output logic [31:0] in_data,
  input logic out_valid,
  input logic out_first,
  input logic out_last,
  input logic [31:0] out_data
);

  import rxe_pkg::*;
  import rxe_tb_pkg::*;

  // nodes leave reset on different cycles, so fragments may come back just after it
  localparam int RESET_TOLERANCE = 24;

  ring_packet_t sending;
  int word_index;
  bit busy;
  int idle;
  logic [31:0] collected [$];
  bit collecting;
  bit reset_seen;
  longint unsigned reset_end_cycle;
  logic next_valid;
  logic next_first;
  logic next_last;
  logic [31:0] next_data;

  function automatic void drive_word(int index);
    next_valid = 1'b1;
    next_first = index == 0;
    next_last = index == sending.length - 1;
    next_data = sending.words[index];
  endfunction

  function automatic void record_lost(int id);
    ring_result_t result;
    result.lost = 1'b1;
    result.status = RING_STATUS_OPEN;
    result.length = 0;
    for (int i = 0; i < RING_WORDS_MAX; i++)
      result.words[i] = '0;
    ring_results[id] = result;
  endfunction

  function automatic void mark_lost();
    ring_packet_t kept [$];
    foreach (ring_in_flight[i])
      if (ring_in_flight[i].may_vanish)
        kept.push_back(ring_in_flight[i]);
      else
        record_lost(ring_in_flight[i].id);
    ring_in_flight = kept;
  endfunction

  // a lone header is its own trailer, whose status bits the node may write
  function automatic bit same_header(ring_packet_t expected);
    logic [31:0] mask;
    mask = expected.length == 1 ? 32'hffff_fffc : 32'hffff_ffff;
    return collected.size() == expected.length && (collected[0] & mask) == (expected.words[0] & mask);
  endfunction

  function automatic void finish(bit tolerant);
    ring_packet_t expected;
    ring_result_t result;
    logic [2:0] op;
    int last;
    bit reset_near;
    bit filled;

    // a packet sent just after a reset may have been dropped whole
    while (ring_in_flight.size() > 0) begin
      expected = ring_in_flight[0];
      if (same_header(expected))
        break;
      if (!expected.may_vanish && !tolerant)
        break;
      void'(ring_in_flight.pop_front());
      record_lost(expected.id);
    end
    if (ring_in_flight.size() == 0) begin
      if (!tolerant)
        fail($sformatf("ring packet came back that was never sent, header %h", collected[0]));
      return;
    end

    expected = ring_in_flight.pop_front();
    last = expected.length - 1;
    if (!same_header(expected)) begin
      fail($sformatf("ring packet header %h length %0d came back as header %h length %0d", expected.words[0],
                     expected.length, collected[0], collected.size()));
      result.lost = 1'b1;
      result.status = RING_STATUS_OPEN;
    end else begin
      result.lost = 1'b0;
      result.status = collected[last][1:0];
      op = expected.words[0][27:25];
      if (collected[last][31:2] != expected.words[last][31:2])
        fail($sformatf("ring trailer bits changed from %h to %h", expected.words[last], collected[last]));
      // a read whose header found the snapshot has its data words filled before the trailer's answer is known,
      // and a core reset in between turns that answer to retry.
      reset_near = $realtime - core_reset_fall_ns < real'(RING_WORDS_MAX + 12) * ring_period_ns;
      filled = result.status == RING_STATUS_DONE || (result.status == RING_STATUS_RETRY && reset_near);
      if (!(ring_op_reads(op) && filled))
        for (int i = 1; i < last; i++)
          if (collected[i] != expected.words[i])
            fail($sformatf("ring data word %0d of header %h changed from %h to %h with status %0d", i,
                           expected.words[0], expected.words[i], collected[i], result.status));
    end
    result.length = collected.size();
    for (int i = 0; i < RING_WORDS_MAX; i++)
      result.words[i] = i < collected.size() ? collected[i] : '0;
    ring_results[expected.id] = result;
  endfunction

  initial begin
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    next_valid = 1'b0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_data = '0;
    busy = 1'b0;
    word_index = 0;
    idle = 0;
    collecting = 1'b0;
    reset_seen = 1'b0;
    reset_end_cycle = 0;
    forever begin
      bit tolerant;
      @(posedge clk);

      // reset of the ring: what was in flight is gone once it ends
      if (!reset_n) begin
        reset_seen = 1'b1;
        collecting = 1'b0;
        collected.delete();
        if (out_valid && ring_reset_cycles >= RING_RESET_SETTLE)
          fail($sformatf("ring_out_valid high %0d cycles into a ring reset", ring_reset_cycles));
      end else if (reset_seen) begin
        reset_seen = 1'b0;
        reset_end_cycle = ring_cycle;
        mark_lost();
      end
      tolerant = !reset_n || scan_loaded || ring_cycle < reset_end_cycle + RESET_TOLERANCE;

      // words coming back
      if (reset_n && out_valid) begin
        if (out_first) begin
          if (collecting && !tolerant)
            fail($sformatf("ring header %h inside a returning packet", out_data));
          collected.delete();
          collecting = 1'b1;
        end else if (!collecting && !tolerant) begin
          fail($sformatf("ring word %h outside a packet", out_data));
        end
        if (collecting) begin
          collected.push_back(out_data);
          if (collected.size() > RING_WORDS_MAX) begin
            fail("returning ring packet has no trailer");
            collecting = 1'b0;
          end
        end
        if (collecting && out_last) begin
          finish(tolerant);
          collecting = 1'b0;
        end
      end else if (reset_n && collecting) begin
        if (!tolerant)
          fail("gap inside a returning ring packet");
        collecting = 1'b0;
      end

      // words going out
      if (busy) begin
        word_index++;
        if (word_index < sending.length)
          drive_word(word_index);
        else
          busy = 1'b0;
      end
      if (!busy) begin
        if (ring_send_queue.size() > 0 && idle >= ring_send_queue[0].gap) begin
          sending = ring_send_queue.pop_front();
          ring_in_flight.push_back(sending);
          word_index = 0;
          busy = 1'b1;
          idle = 0;
          drive_word(0);
        end else begin
          idle++;
          next_valid = 1'b0;
          next_first = 1'b0;
          next_last = 1'b0;
        end
      end

      @(negedge clk);
      in_valid = next_valid;
      in_first = next_first;
      in_last = next_last;
      in_data = next_data;
    end
  end

endmodule
