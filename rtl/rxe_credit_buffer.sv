module rxe_credit_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_pop,
  output logic credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  if (DEPTH < 2 || DEPTH != 2 ** POINTER_BITS) begin : depth_check
    $error("buffer depth must be a power of two");
  end

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // writes are not checked because the sender holds a credit for every free entry
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (out_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(in_valid) - (POINTER_BITS + 1)'(out_pop);
      credit <= out_pop;
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : store
    logic write_clk;
    logic [WIDTH-1:0] word;

    rxe_clock_gate write_gate (
      .clk(clk),
      .enable(in_valid && write_pointer == POINTER_BITS'(slot)),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      word <= in_data;
    end

    assign entry[slot] = word;
  end

  assign out_valid = count != '0;
  assign out_data = entry[read_pointer];

endmodule
