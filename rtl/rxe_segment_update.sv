module rxe_segment_update
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic valid,
  // verilator lint_off UNUSEDSIGNAL
  input  desc_t desc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic update,
  input  logic update_kind,
  input  logic update_fin,
  input  ccb_t current,
  input  compare_result_t compare,
  // verilator lint_off UNUSEDSIGNAL
  input  option_result_t options,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] seq_end,
  input  logic [31:0] seq_end_fin,
  input  logic [31:0] seq_syn,
  input  logic [2:0] ts_epoch,
  output ccb_t updated,
  output decision_t decision
);

  localparam logic [29:0] WINDOW_LIMIT = '1;

  logic fin;
  logic syn;
  logic rst;
  logic ack;
  logic has_payload;
  logic [3:0] state;

  assign fin = desc.flags[FLAG_FIN];
  assign syn = desc.flags[FLAG_SYN];
  assign rst = desc.flags[FLAG_RST];
  assign ack = desc.flags[FLAG_ACK];
  assign has_payload = desc.pay_len != '0;
  assign state = current.low.state;

  // window arithmetic, beside the decision
  logic [29:0] rcv_wnd;
  logic [29:0] wnd_after_data;
  logic [29:0] wnd_after_data_fin;
  logic [29:0] wnd_after_fin;
  logic [32:0] wnd_sum;
  logic [29:0] wnd_grown;
  logic [31:0] rcv_nxt_after_fin;
  logic [31:0] rcv_nxt_after_syn;
  logic ws_agreed;
  logic [3:0] snd_scale_agreed;
  logic [15:0] snd_wnd_agreed;

  assign rcv_wnd = current.low.rcv_wnd;
  assign wnd_after_data = rcv_wnd + current.high.rcv_nxt[29:0] - seq_end[29:0];
  assign wnd_after_data_fin = rcv_wnd + current.high.rcv_nxt[29:0] + ~seq_end[29:0];
  assign wnd_after_fin = rcv_wnd - 30'd1;
  assign wnd_sum = 33'(rcv_wnd) + 33'(desc.seq);
  assign wnd_grown = wnd_sum > 33'(WINDOW_LIMIT) ? WINDOW_LIMIT : wnd_sum[29:0];
  // both sums come registered from S1, so S4 adds no carry chain
  assign rcv_nxt_after_fin = seq_end_fin;
  assign rcv_nxt_after_syn = seq_syn;
  assign ws_agreed = current.low.ws_ok && options.ws_present;
  assign snd_scale_agreed = ws_agreed ? options.ws : 4'd0;
  assign snd_wnd_agreed = desc.wnd >> snd_scale_agreed;

  // syn-sent
  logic ack_acceptable;
  logic sent_bad_ack;
  logic sent_reset;
  logic sent_open;

  assign ack_acceptable = ack && compare.una_lt_ack && !compare.ack_gt_nxt;
  assign sent_bad_ack = ack && !ack_acceptable;
  assign sent_reset = rst && ack_acceptable;
  assign sent_open = !rst && syn && ack_acceptable;

  // synchronized states
  logic rejected;
  logic reset_close;
  logic syn_close;
  logic syn_repeat;
  logic no_ack;
  logic handshake_bad;
  logic ack_ahead;
  logic proceed;
  logic una_advance;
  logic window_update;
  logic fin_acked;
  logic [3:0] state_open;
  logic [3:0] state_acked;
  logic [3:0] state_closed;
  logic data_state;
  logic accept;
  logic fin_room;
  logic fin_taken;
  logic ts_take;

  assign rejected = !compare.acceptable || compare.paws_fail;
  assign reset_close = !rejected && rst;
  assign syn_close = !rejected && !rst && syn && compare.seq_in_window;
  assign syn_repeat = !rejected && !rst && syn && !compare.seq_in_window;
  assign no_ack = !rejected && !rst && !syn && !ack;
  assign handshake_bad = !rejected && !rst && !syn && ack && state == ST_SYN_RECEIVED && !ack_acceptable;
  assign ack_ahead = !rejected && !rst && !syn && ack && !handshake_bad && compare.ack_gt_nxt;
  assign proceed = !rejected && !rst && !syn && ack && !handshake_bad && !compare.ack_gt_nxt;
  assign una_advance = compare.una_lt_ack;
  assign window_update = compare.una_lt_ack || (compare.ack_eq_una && compare.seq_eq_nxt);
  assign fin_acked = compare.ack_eq_nxt;
  assign state_open = state == ST_SYN_RECEIVED ? ST_ESTABLISHED : state;
  assign data_state = state_open == ST_ESTABLISHED || state_open == ST_FIN_WAIT_1 || state_open == ST_FIN_WAIT_2;
  assign accept = data_state && has_payload && compare.seq_le_nxt && compare.data_fits;
  assign fin_room = accept ? !compare.data_fills : !compare.wnd_zero;
  assign fin_taken = data_state && fin && (accept || compare.data_in_order) && fin_room;
  assign ts_take = current.low.ts_ok && options.ts_present && compare.seq_le_nxt && compare.ts_newer;

  always_comb begin
    state_acked = state_open;
    if (fin_acked) begin
      case (state_open)
        ST_FIN_WAIT_1: state_acked = ST_FIN_WAIT_2;
        ST_CLOSING: state_acked = ST_TIME_WAIT;
        ST_LAST_ACK: state_acked = ST_CLOSED;
        default: state_acked = state_open;
      endcase
    end
    state_closed = state_acked;
    if (fin_taken) begin
      case (state_acked)
        ST_ESTABLISHED: state_closed = ST_CLOSE_WAIT;
        ST_FIN_WAIT_1: state_closed = ST_CLOSING;
        ST_FIN_WAIT_2: state_closed = ST_TIME_WAIT;
        default: state_closed = state_acked;
      endcase
    end
  end

  // updated ccb and outcome
  ccb_t updated_next;
  decision_t decision_next;

  always_comb begin
    updated_next = current;
    decision_next = '0;
    decision_next.segment = !update;
    decision_next.tag = desc.tag;
    decision_next.slot = desc.slot;
    decision_next.sequence_number = ack ? desc.ack : current.high.snd_nxt;

    if (update) begin
      if (update_kind == UPDATE_SND_NXT) begin
        updated_next.high.snd_nxt = desc.seq;
        if (update_fin && state == ST_ESTABLISHED) begin
          updated_next.low.state = ST_FIN_WAIT_1;
        end
        if (update_fin && state == ST_CLOSE_WAIT) begin
          updated_next.low.state = ST_LAST_ACK;
        end
      end else begin
        updated_next.low.rcv_wnd = wnd_grown;
      end
    end else if (compare.punt) begin
      decision_next.notify = 1'b1;
      decision_next.code = EVT_PUNT;
      decision_next.sequence_number = {1'b0, desc.seq[30:0]};
    end else if (state == ST_SYN_SENT) begin
      decision_next.command = 1'b1;
      decision_next.opcode = CMD_DROP;
      if (sent_bad_ack) begin
        decision_next.opcode = rst ? CMD_DROP : CMD_RST;
      end else if (sent_reset) begin
        updated_next.low.state = ST_CLOSED;
        decision_next.notify = 1'b1;
        decision_next.code = EVT_PEER_RESET;
      end else if (sent_open) begin
        updated_next.high.rcv_nxt = rcv_nxt_after_syn;
        updated_next.high.snd_una = desc.ack;
        updated_next.low.state = ST_ESTABLISHED;
        updated_next.low.ws_ok = ws_agreed;
        updated_next.low.snd_scale = snd_scale_agreed;
        updated_next.low.snd_wnd = snd_wnd_agreed;
        updated_next.low.sack_ok = current.low.sack_ok && options.sack_permitted;
        updated_next.low.ts_ok = current.low.ts_ok && options.ts_present;
        if (!ws_agreed) begin
          updated_next.low.rcv_scale = 4'd0;
        end
        if (current.low.ts_ok && options.ts_present) begin
          updated_next.high.ts_recent = options.tsval;
          updated_next.low.ts_epoch = ts_epoch;
        end
        decision_next.opcode = CMD_ACK;
        decision_next.peer_update = 1'b1;
        decision_next.notify = 1'b1;
        decision_next.code = EVT_ESTABLISHED;
      end
    end else begin
      decision_next.command = 1'b1;
      decision_next.opcode = CMD_DROP;
      if (rejected) begin
        decision_next.opcode = rst ? CMD_DROP : CMD_ACK;
      end else if (reset_close) begin
        updated_next.low.state = ST_CLOSED;
        decision_next.notify = 1'b1;
        decision_next.code = EVT_PEER_RESET;
      end else if (syn_close) begin
        updated_next.low.state = ST_CLOSED;
        decision_next.opcode = CMD_RST;
        decision_next.notify = 1'b1;
        decision_next.code = EVT_SYN_RESET;
      end else if (syn_repeat) begin
        decision_next.opcode = CMD_ACK;
      end else if (no_ack) begin
        decision_next.opcode = CMD_DROP;
      end else if (handshake_bad) begin
        decision_next.opcode = CMD_RST;
      end else if (ack_ahead) begin
        decision_next.opcode = CMD_ACK;
      end else if (proceed) begin
        if (una_advance) begin
          updated_next.high.snd_una = desc.ack;
        end
        if (window_update) begin
          updated_next.low.snd_wnd = desc.wnd;
        end
        if (ts_take) begin
          updated_next.high.ts_recent = options.tsval;
          updated_next.low.ts_epoch = ts_epoch;
        end
        if (fin_taken) begin
          updated_next.high.rcv_nxt = rcv_nxt_after_fin;
        end else if (accept) begin
          updated_next.high.rcv_nxt = seq_end;
        end
        if (accept && fin_taken) begin
          updated_next.low.rcv_wnd = wnd_after_data_fin;
        end else if (accept) begin
          updated_next.low.rcv_wnd = wnd_after_data;
        end else if (fin_taken) begin
          updated_next.low.rcv_wnd = wnd_after_fin;
        end
        updated_next.low.state = state_closed;
        decision_next.fin = fin_taken;
        decision_next.psh = accept && desc.flags[FLAG_PSH];
        decision_next.peer_update = una_advance || window_update;
        if (accept) begin
          decision_next.opcode = CMD_DELIVER;
        end else if (has_payload || fin) begin
          decision_next.opcode = CMD_ACK;
        end else begin
          decision_next.opcode = CMD_UPDATE;
        end
        if (state == ST_SYN_RECEIVED) begin
          decision_next.notify = 1'b1;
          decision_next.code = EVT_ESTABLISHED;
        end else if (state_closed != state) begin
          decision_next.notify = 1'b1;
          decision_next.code = EVT_STATE;
        end
      end
    end
  end

  // updated ccb register
  logic update_clk;

  rxe_clock_gate update_gate (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    updated <= updated_next;
    decision <= decision_next;
  end

endmodule
