module rxe_segment_compare
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic sum_valid,
  input  logic compare_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  desc_t desc,
  input  logic update,
  input  ccb_t current,
  input  option_result_t options,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0] ts_epoch,
  output logic [31:0] seq_end,
  output logic [31:0] seq_end_fin,
  output logic [31:0] seq_syn,
  output logic [31:0] seq_last,
  output compare_result_t compare
);

  logic fin;
  logic syn;
  logic rst;
  logic ack;

  assign fin = desc.flags[FLAG_FIN];
  assign syn = desc.flags[FLAG_SYN];
  assign rst = desc.flags[FLAG_RST];
  assign ack = desc.flags[FLAG_ACK];

  // descriptor sums, ahead of the ccb
  logic [16:0] seg_len;
  logic seg_len_zero;
  logic sum_clk;

  assign seg_len = 17'(desc.pay_len) + 17'(syn) + 17'(fin);

  rxe_clock_gate sum_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    seq_end <= desc.seq + 32'(desc.pay_len);
    seq_end_fin <= desc.seq + 32'(desc.pay_len) + 32'd1;
    seq_syn <= desc.seq + 32'd1;
    seq_last <= desc.seq + 32'(seg_len) - 32'd1;
    seg_len_zero <= seg_len == '0;
  end

  // sequence space
  logic [31:0] rcv_nxt;
  logic [31:0] rcv_wnd;
  logic [31:0] left_offset;
  logic [31:0] right_offset;
  logic [31:0] data_offset;
  logic signed [31:0] ts_difference;
  logic [31:0] una_difference;
  logic [31:0] nxt_difference;
  logic [2:0] ts_age;
  logic ts_recent_valid;
  logic [3:0] state;
  compare_result_t compare_next;

  assign rcv_nxt = current.high.rcv_nxt;
  assign rcv_wnd = 32'(current.low.rcv_wnd);
  assign left_offset = desc.seq - rcv_nxt;
  assign right_offset = seq_last - rcv_nxt;
  assign data_offset = seq_end - rcv_nxt;
  assign ts_difference = options.tsval - current.high.ts_recent;
  assign una_difference = current.high.snd_una - desc.ack;
  assign nxt_difference = current.high.snd_nxt - desc.ack;
  assign ts_age = ts_epoch - current.low.ts_epoch;
  assign ts_recent_valid = ts_age < 3'd3;
  assign state = current.low.state;

  always_comb begin
    compare_next.wnd_zero = rcv_wnd == '0;
    compare_next.seq_eq_nxt = left_offset == '0;
    compare_next.seq_le_nxt = left_offset[31] || compare_next.seq_eq_nxt;
    compare_next.seq_in_window = left_offset < rcv_wnd;
    if (seg_len_zero) begin
      compare_next.acceptable = compare_next.seq_in_window || (compare_next.wnd_zero && compare_next.seq_eq_nxt);
    end else begin
      compare_next.acceptable = compare_next.seq_in_window || right_offset < rcv_wnd;
    end
    compare_next.data_in_order = data_offset == '0;
    compare_next.data_fits = !data_offset[31] && !compare_next.data_in_order && data_offset <= rcv_wnd;
    compare_next.data_fills = data_offset == rcv_wnd;
    compare_next.ts_newer = ts_difference >= 0 || !ts_recent_valid;
    compare_next.paws_fail = current.low.ts_ok && options.ts_present && !rst && ts_recent_valid && ts_difference < 0;
    compare_next.una_lt_ack = una_difference[31];
    compare_next.ack_gt_nxt = nxt_difference[31];
    compare_next.ack_eq_una = una_difference == '0;
    compare_next.ack_eq_nxt = nxt_difference == '0;
    compare_next.punt = !update && (state < ST_SYN_SENT || state > ST_TIME_WAIT || (state == ST_SYN_SENT && syn && !ack));
  end

  // compare register
  logic compare_clk;

  rxe_clock_gate compare_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare <= compare_next;
  end

endmodule
