module rxe_output_port #(
  parameter int WIDTH = 160
) (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,
  output logic pin_valid,
  output logic [WIDTH-1:0] pin_data,
  input  logic pin_ready
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic in_fire;
  logic port_load;
  logic port_fill;
  logic skid_fill;
  logic port_clk;
  logic skid_clk;

  // the pin's ready reaches only the registers beside the pin. Upstream sees a
  // registered ready, and the skid register takes the word in flight.
  assign in_ready = ~skid_valid;
  assign in_fire = in_valid & ~skid_valid;
  assign port_load = ~pin_valid | pin_ready;
  assign port_fill = port_load & (skid_valid | in_fire);
  assign skid_fill = in_fire & ~port_load;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      pin_valid <= 1'b0;
    end else if (port_load) begin
      pin_valid <= skid_valid | in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~port_load & (skid_valid | in_fire);
    end
  end

  rxe_clock_gate port_gate (
    .clk(clk),
    .enable(port_fill),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  rxe_clock_gate skid_gate (
    .clk(clk),
    .enable(skid_fill),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge port_clk) begin
    pin_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
