module rxe_crossing (
  input  logic clk_source,
  input  logic source_reset,
  input  logic source_far_reset,
  input  logic source_hold,
  input  logic send,
  output logic busy,
  input  logic clk_destination,
  input  logic destination_reset,
  input  logic destination_far_reset,
  input  logic destination_hold,
  output logic pending,
  input  logic take
);

  logic source_toggle;
  logic source_toggle_seen;
  logic destination_toggle;
  logic destination_toggle_seen;
  logic source_held;
  logic destination_held;

  rxe_sync source_toggle_sync (
    .clk(clk_destination),
    .d(source_toggle),
    .q(source_toggle_seen)
  );

  rxe_sync destination_toggle_sync (
    .clk(clk_source),
    .d(destination_toggle),
    .q(destination_toggle_seen)
  );

  assign source_held = source_reset | source_far_reset | source_hold;
  assign destination_held = destination_reset | destination_far_reset | destination_hold;

  // a held source keeps its toggle and a held destination follows it, so no
  // edge is left when both are released. A source that followed the far toggle
  // as well would pass an edge back and forth for as long as both were held.
  // With both domains in reset the toggles clear, which also settles them after
  // power-up.
  always_ff @(posedge clk_source) begin
    if (source_reset & source_far_reset) begin
      source_toggle <= 1'b0;
    end else if (send & ~busy & ~source_held) begin
      source_toggle <= ~source_toggle;
    end
  end

  assign busy = source_toggle != destination_toggle_seen;

  always_ff @(posedge clk_destination) begin
    if (destination_reset & destination_far_reset) begin
      destination_toggle <= 1'b0;
    end else if (destination_held | take) begin
      destination_toggle <= source_toggle_seen;
    end
  end

  assign pending = ~destination_held & (source_toggle_seen != destination_toggle);

endmodule
