module rxe_reset_sync #(
  parameter int REGIONS = 1
) (
  input  logic clk,
  input  logic reset_n,
  output logic port_reset,
  output logic [REGIONS-1:0] reset
);

  logic reset_n_synced;

  rxe_sync pin_sync (
    .clk(clk),
    .d(reset_n),
    .q(reset_n_synced)
  );

  // the ready and valid registers at the pins take the reset one stage ahead of
  // the regions. A port is then never open in a cycle in which its region is in
  // reset.
  assign port_reset = ~reset_n_synced;

  // one register per region, placed with its loads
  always_ff @(posedge clk) begin
    reset <= {REGIONS{~reset_n_synced}};
  end

endmodule
