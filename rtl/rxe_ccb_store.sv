module rxe_ccb_store
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  ccb_t write_data,
  input  logic ring_valid,
  input  logic ring_write,
  input  logic [SLOT_BITS-1:0] ring_slot,
  input  ccb_t ring_data,
  input  logic scrub_valid,
  input  logic [BANK_ADDR_BITS-1:0] scrub_address,
  input  logic capture_valid,
  input  logic [1:0] capture_bank,
  output ccb_t ccb,
  output ccb_t read_data
);

  localparam int BANKS = 4;

  // Operation reads, write-backs and ring accesses never share a cycle,
  // so every bank takes its address and write data from one bus.
  logic [SLOT_BITS-1:0] access_slot;
  logic access_valid;
  logic [BANK_ADDR_BITS-1:0] address;
  logic write;
  ccb_t data;

  assign access_slot = read_valid ? read_slot : (write_valid ? write_slot : ring_slot);
  assign access_valid = read_valid || write_valid || ring_valid;
  assign address = scrub_valid ? scrub_address : access_slot[SLOT_BITS-1:2];
  assign write = scrub_valid || write_valid || (ring_valid && ring_write);
  assign data = write_valid ? write_data : (ring_valid ? ring_data : '0);

  // banks
  ccb_t [BANKS-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic select;

    assign select = scrub_valid || (access_valid && access_slot[1:0] == 2'(b));

    rxe_sram_256x128 high_word (
      .clk(clk),
      .enable(select),
      .write(write),
      .address(address),
      .write_data(data.high),
      .read_data(bank_data[b].high)
    );

    rxe_sram_256x64 low_word (
      .clk(clk),
      .enable(select),
      .write(write),
      .address(address),
      .write_data(data.low),
      .read_data(bank_data[b].low)
    );
  end

  assign read_data = bank_data[capture_bank];

  // ccb register
  logic ccb_clk;

  rxe_clock_gate ccb_gate (
    .clk(clk),
    .enable(capture_valid),
    .test_enable(scan_en),
    .gated_clk(ccb_clk)
  );

  always_ff @(posedge ccb_clk) begin
    ccb <= read_data;
  end

endmodule
