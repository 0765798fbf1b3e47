module rxe_command_build
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic valid,
  input  logic [ENGINE_BITS-1:0] engine_index,
  input  ccb_t updated,
  // verilator lint_off UNUSEDSIGNAL
  input  decision_t decision,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] seq_last,
  input  logic [15:0] mss,
  output cmd_t command,
  output evt_t notice
);

  // command
  logic plain;
  logic [29:0] window_shifted;
  logic [15:0] window;
  cmd_t command_next;

  assign plain = decision.opcode != CMD_RST && decision.opcode != CMD_DROP;
  assign window_shifted = updated.low.rcv_wnd >> updated.low.rcv_scale;
  assign window = window_shifted > 30'hffff ? 16'hffff : window_shifted[15:0];

  always_comb begin
    command_next = '0;
    command_next.opcode = decision.opcode;
    command_next.engine = engine_index;
    command_next.slot = decision.slot;
    command_next.tag = decision.tag;
    if (decision.opcode == CMD_RST) begin
      command_next.ack_no = seq_last + 32'd1;
      command_next.peer_ack = decision.sequence_number;
    end
    if (plain) begin
      command_next.fin = decision.fin;
      command_next.psh = decision.psh;
      command_next.ts_valid = updated.low.ts_ok;
      command_next.peer_update = decision.peer_update;
      command_next.ack_no = updated.high.rcv_nxt;
      command_next.window = window;
      command_next.tsecr = updated.high.ts_recent;
      command_next.peer_ack = updated.high.snd_una;
      command_next.peer_wnd = updated.low.snd_wnd;
    end
  end

  // event
  evt_t notice_next;

  always_comb begin
    notice_next = '0;
    notice_next.code = decision.code;
    notice_next.engine = engine_index;
    notice_next.slot = decision.slot;
    notice_next.state = updated.low.state;
    notice_next.tag = decision.tag;
    if (decision.code == EVT_ESTABLISHED) begin
      notice_next.info[15:0] = mss;
      notice_next.info[19:16] = updated.low.snd_scale;
      notice_next.info[20] = updated.low.ws_ok;
      notice_next.info[21] = updated.low.sack_ok;
      notice_next.info[22] = updated.low.ts_ok;
    end
    if (decision.code == EVT_PUNT) begin
      notice_next.info = decision.sequence_number[30:0];
    end
  end

  // output data registers
  logic command_clk;
  logic notice_clk;

  rxe_clock_gate command_gate (
    .clk(clk),
    .enable(valid && decision.command),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  rxe_clock_gate notice_gate (
    .clk(clk),
    .enable(valid && decision.notify),
    .test_enable(scan_en),
    .gated_clk(notice_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= command_next;
  end

  always_ff @(posedge notice_clk) begin
    notice <= notice_next;
  end

endmodule
