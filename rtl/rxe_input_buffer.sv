module rxe_input_buffer
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic [DESC_BITS-1:0] beat_data,
  input  logic pop,
  output logic head_valid,
  output logic [DESC_BITS-1:0] head_data,
  output logic credit
);

  localparam int ENTRIES = DESC_CREDITS;

  logic [ENTRIES-1:0][DESC_BITS-1:0] entries;
  logic [1:0] write_pointer;
  logic [ENTRIES-1:0] read_select;
  logic [2:0] count;

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic entry_clk;
    logic [DESC_BITS-1:0] entry;

    rxe_clock_gate entry_gate (
      .clk(clk),
      .enable(beat_valid && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_data;
    end

    assign entries[i] = entry;
  end

  // pointers and credit
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select <= ENTRIES'(1);
      count <= '0;
      credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(beat_valid);
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count + 3'(beat_valid) - 3'(pop);
      credit <= pop;
    end
  end

  assign head_valid = count != 0;
  // one-hot read select keeps the head mux shallow for the option walk
  always_comb begin
    head_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_data = head_data | ({DESC_BITS{read_select[i]}} & entries[i]);
    end
  end

endmodule
