`timescale 1ns/1ps

module rxe_desc_driver (
  input logic clk,
  input logic port,
  output logic valid,
  output logic [rxe_pkg::DESC_BITS-1:0] data,
  input logic ready
);

  import rxe_pkg::*;
  import rxe_tb_pkg::*;
  import rxe_scoreboard_pkg::*;

  desc_item_t item;
  bit busy;
  bit second;
  int idle;
  int ext_wait;
  int low_run;
  longint unsigned first_cycle;
  logic next_valid;
  logic [DESC_BITS-1:0] next_data;

  initial begin
    valid = 1'b0;
    data = '0;
    next_valid = 1'b0;
    next_data = '0;
    item = '0;
    busy = 1'b0;
    second = 1'b0;
    idle = 0;
    ext_wait = 0;
    low_run = 0;
    first_cycle = 0;
    forever begin
      @(posedge clk);
      next_valid = valid;
      next_data = data;

      // no transfer while the core is in reset
      if (ready && core_reset_active && core_reset_cycles >= CORE_RESET_SETTLE)
        fail($sformatf("desc%0d_ready high %0d cycles into a core reset", port, core_reset_cycles));
      low_run = ready || core_reset_active ? 0 : low_run + 1;
      if (low_run > desc_ready_longest[port])
        desc_ready_longest[port] = low_run;

      // beat taken
      if (valid && ready) begin
        if (!second)
          first_cycle = core_cycle;
        if (!second && has_ext(item.first)) begin
          second = 1'b1;
          ext_wait = int'(item.ext_gap);
          next_valid = ext_wait == 0;
          next_data = item.ext;
        end else begin
          second = 1'b0;
          busy = 1'b0;
          next_valid = 1'b0;
          scoreboard::descriptor_sent(int'(port), item.first, item.ext, first_cycle);
          desc_accepted[port]++;
        end
      end else if (busy && second && !valid) begin
        // extension beat held back
        if (ext_wait > 0)
          ext_wait--;
        next_valid = ext_wait == 0;
      end

      // a first beat taken just before a core reset loses its extension beat too
      if (busy && second && core_reset_active) begin
        busy = 1'b0;
        second = 1'b0;
        tag_busy[item.first.tag] = 1'b0;
        next_valid = 1'b0;
      end

      // next descriptor
      if (!busy && desc_queue[port].size() > 0) begin
        if (idle < int'(desc_queue[port][0].gap)) begin
          idle++;
        end else begin
          item = desc_queue[port].pop_front();
          busy = 1'b1;
          idle = 0;
          next_valid = 1'b1;
          next_data = item.first;
        end
      end
      desc_busy[port] = busy;

      // drive between edges, clear of the design's sampling
      @(negedge clk);
      valid = next_valid;
      data = next_data;
    end
  end

endmodule
