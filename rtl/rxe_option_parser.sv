module rxe_option_parser
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic walk_valid,
  input  logic extract_valid,
  input  logic two_beat,
  input  logic [5:0] opt_len,
  input  logic [OPT_BYTES_FIRST-1:0][7:0] first_bytes,
  input  logic [OPT_BYTES_EXT-1:0][7:0] ext_beat_bytes,
  output option_result_t result
);

  localparam int POSITIONS = OPT_BYTES;
  localparam int MAX_OPTIONS = 8;

  localparam logic [7:0] KIND_NOP = 8'd1;
  localparam logic [7:0] KIND_MSS = 8'd2;
  localparam logic [7:0] KIND_WS = 8'd3;
  localparam logic [7:0] KIND_SACK_PERMITTED = 8'd4;
  localparam logic [7:0] KIND_TIMESTAMPS = 8'd8;
  localparam int LENGTH_MSS = 4;
  localparam int LENGTH_WS = 3;
  localparam int LENGTH_SACK_PERMITTED = 2;
  localparam int LENGTH_TIMESTAMPS = 10;

  logic [POSITIONS:0] in_area;
  logic [POSITIONS-1:0][7:0] walk_bytes;
  logic [POSITIONS-1:0][POSITIONS:0] next;
  logic [MAX_OPTIONS-1:0][POSITIONS:0] reach;
  logic [POSITIONS-1:0] starts_next;
  logic [POSITIONS-1:0] starts;
  logic [OPT_BYTES_EXT-1:0][7:0] ext_bytes;

  // bit j: the first j bytes lie in the option area
  always_comb begin
    for (int j = 0; j <= POSITIONS; j++) begin
      in_area[j] = 6'(j) <= opt_len;
    end
  end

  assign walk_bytes = {ext_beat_bytes, first_bytes};

  // next[i][j]: an option at i has the length that puts the next one at j.
  // Positions only grow along the walk, so opt_len is applied once to the
  // start positions instead of to every entry, which keeps it off this path.
  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      for (int j = 0; j <= POSITIONS; j++) begin
        if (j == i + 1) begin
          next[i][j] = walk_bytes[i] == KIND_NOP;
        end else if (j > i + 1) begin
          next[i][j] = walk_bytes[i] > KIND_NOP && walk_bytes[i + 1] == 8'(j - i);
        end else begin
          next[i][j] = 1'b0;
        end
      end
    end
  end

  // walk, one option a step
  always_comb begin
    reach[0] = (POSITIONS + 1)'(1);
    for (int k = 1; k < MAX_OPTIONS; k++) begin
      reach[k] = '0;
      for (int i = 0; i < POSITIONS; i++) begin
        reach[k] = reach[k] | ({(POSITIONS + 1){reach[k - 1][i]}} & next[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      starts_next[i] = 1'b0;
      for (int k = 0; k < MAX_OPTIONS; k++) begin
        starts_next[i] = starts_next[i] | reach[k][i];
      end
      starts_next[i] = starts_next[i] && in_area[i + 1];
    end
  end

  // walk register and extension bytes
  logic walk_clk;
  logic ext_clk;

  rxe_clock_gate walk_gate (
    .clk(clk),
    .enable(walk_valid),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  rxe_clock_gate ext_gate (
    .clk(clk),
    .enable(walk_valid && two_beat),
    .test_enable(scan_en),
    .gated_clk(ext_clk)
  );

  always_ff @(posedge walk_clk) begin
    starts <= starts_next;
  end

  always_ff @(posedge ext_clk) begin
    ext_bytes <= ext_beat_bytes;
  end

  // first option of each kind, with its exact length
  logic [POSITIONS+1:0][7:0] area;
  logic [POSITIONS-1:0] hit_mss;
  logic [POSITIONS-1:0] hit_ws;
  logic [POSITIONS-1:0] hit_sack_permitted;
  logic [POSITIONS-1:0] hit_timestamps;

  assign area = {16'h0, ext_bytes, first_bytes};

  function automatic logic [POSITIONS-1:0] first_hits(
    input logic [POSITIONS-1:0] starts_in,
    input logic [POSITIONS+1:0][7:0] bytes,
    input logic [POSITIONS:0] in_range,
    input logic [7:0] kind,
    input int length
  );
    logic [POSITIONS-1:0] of_kind;
    logic [POSITIONS-1:0] earlier;
    logic [POSITIONS-1:0] hits;
    for (int i = 0; i < POSITIONS; i++) begin
      of_kind[i] = starts_in[i] && bytes[i] == kind;
    end
    for (int i = 0; i < POSITIONS; i++) begin
      earlier[i] = (of_kind & ((POSITIONS'(1) << i) - 1'b1)) != '0;
      hits[i] = 1'b0;
      if (i + length <= POSITIONS) begin
        hits[i] = of_kind[i] && !earlier[i] && bytes[i + 1] == 8'(length) && in_range[i + length];
      end
    end
    return hits;
  endfunction

  assign hit_mss = first_hits(starts, area, in_area, KIND_MSS, LENGTH_MSS);
  assign hit_ws = first_hits(starts, area, in_area, KIND_WS, LENGTH_WS);
  assign hit_sack_permitted = first_hits(starts, area, in_area, KIND_SACK_PERMITTED, LENGTH_SACK_PERMITTED);
  assign hit_timestamps = first_hits(starts, area, in_area, KIND_TIMESTAMPS, LENGTH_TIMESTAMPS);

  // option values
  option_result_t result_next;
  logic [7:0] ws_raw;

  always_comb begin
    result_next = '0;
    ws_raw = '0;
    for (int i = 0; i < POSITIONS - 2; i++) begin
      result_next.mss = result_next.mss | ({16{hit_mss[i]}} & {area[i + 2], area[i + 3]});
      ws_raw = ws_raw | ({8{hit_ws[i]}} & area[i + 2]);
    end
    for (int i = 0; i <= POSITIONS - LENGTH_TIMESTAMPS; i++) begin
      result_next.tsval = result_next.tsval
        | ({32{hit_timestamps[i]}} & {area[i + 2], area[i + 3], area[i + 4], area[i + 5]});
    end
    result_next.ws_present = hit_ws != '0;
    result_next.ws = ws_raw > 8'd14 ? 4'd14 : ws_raw[3:0];
    result_next.sack_permitted = hit_sack_permitted != '0;
    result_next.ts_present = hit_timestamps != '0;
  end

  logic result_clk;

  rxe_clock_gate result_gate (
    .clk(clk),
    .enable(extract_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
