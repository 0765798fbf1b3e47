`timescale 1ns/1ps

module rxe_output_monitor (
  input logic clk,
  input logic [1:0] stream,
  input logic valid,
  input logic [159:0] data,
  output logic ready
);

  import rxe_pkg::*;
  import rxe_tb_pkg::*;
  import rxe_scoreboard_pkg::*;

  bit held;
  bit defined;
  logic [159:0] held_data;
  string name;

  initial begin
    ready = 1'b0;
    held = 1'b0;
    defined = 1'b0;
    held_data = '0;
    forever begin
      @(posedge clk);
      name = stream == 2'(STREAM_EVT) ? "evt" : $sformatf("cmd%0d", stream);

      // at power-up the registers behind the pins hold any value until the
      // first core reset has reached them, so nothing is judged before then
      if (core_reset_active && core_reset_cycles >= CORE_RESET_SETTLE)
        defined = 1'b1;
      if (scan_loaded)
        defined = 1'b0;

      // valid holds its data until taken
      if (held && defined && !core_reset_active && (!valid || data != held_data))
        fail($sformatf("%s_valid or data changed before the transfer", name));
      held = defined && valid && !ready && !core_reset_active;
      held_data = data;

      if (valid && core_reset_active && core_reset_cycles >= CORE_RESET_SETTLE)
        fail($sformatf("%s_valid high %0d cycles into a core reset", name, core_reset_cycles));

      if (defined && valid && ready) begin
        last_output_cycle = core_cycle;
        scoreboard::observe(stream == 2'(STREAM_EVT) ? KIND_EVT : KIND_CMD, int'(stream), data);
      end

      @(negedge clk);
      case (ready_policy[stream])
        READY_RANDOM: ready = random_percent(ready_percent[stream]);
        READY_LOW: ready = 1'b0;
        default: ready = 1'b1;
      endcase
    end
  end

endmodule
