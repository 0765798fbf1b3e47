module rxe_merge #(
  parameter int SOURCES = 4,
  parameter int WIDTH = 160
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [SOURCES-1:0] source_valid,
  input  logic [SOURCES-1:0][WIDTH-1:0] source_data,
  output logic [SOURCES-1:0] source_pop,
  input  logic load_enable,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] masked_first;
  logic [SOURCES-1:0] valid_first;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] after_grant;
  logic [WIDTH-1:0] granted_data;
  logic load;
  logic data_clk;

  // Round robin, starting after the last source served. The grant is plain
  // gates rather than a choice, so that an unknown pointer after power-up
  // gives an unknown grant in simulation as it does in the netlist.
  assign masked = source_valid & after_last;
  assign masked_first = masked & (~masked + 1'b1);
  assign valid_first = source_valid & (~source_valid + 1'b1);
  assign grant = masked_first | (valid_first & {SOURCES{masked == '0}});
  assign after_grant = ~(grant | (grant - 1'b1));

  always_comb begin
    granted_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      granted_data = granted_data | (source_data[source] & {WIDTH{grant[source]}});
    end
  end

  assign load = load_enable & (~out_valid | out_ready) & (source_valid != '0);
  assign source_pop = grant & {SOURCES{load}};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      after_last <= '0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        after_last <= after_grant;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  rxe_clock_gate data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= granted_data;
  end

endmodule
