module rxe_dispatch
  import rxe_pkg::*;
#(
  parameter int NUM_ENGINES = 8,
  parameter bit PORT = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic scan_en,
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [DESC_BITS-1:0] desc_data,
  output logic [NUM_ENGINES-1:0] engine_valid,
  output logic [DESC_BITS-1:0] engine_data,
  input  logic [NUM_ENGINES-1:0] engine_credit,
  output logic event_valid,
  output logic [EVT_BITS-1:0] event_data,
  input  logic event_pop,
  output logic [31:0] bad_engine_count
);

  localparam int ENTRIES = 8;
  localparam int FIRST_BITS = DESC_BITS - 1;
  localparam int EXT_BITS = OPT_BYTES_EXT * 8;
  localparam int COUNT_BITS = $clog2(ENTRIES) + 1;
  localparam int CREDIT_BITS = $clog2(DESC_CREDITS) + 1;

  // port register
  logic pin_valid;
  logic pin_ready;
  logic [DESC_BITS-1:0] port_data;
  desc_t port_desc;

  always_ff @(posedge clk) begin
    pin_valid <= desc_valid;
    port_data <= desc_data;
  end

  assign port_desc = port_data;

  // beat kinds
  logic port_valid;
  logic ext_expected;
  logic ext_dropped;
  logic port_first;
  logic port_ext;
  logic port_long;
  logic port_bad;
  logic allocate;
  logic ext_write;
  logic ext_expected_next;
  logic [NUM_ENGINES-1:0] port_engine;

  assign port_valid = pin_valid & pin_ready;
  assign port_first = port_valid & ~ext_expected;
  assign port_ext = port_valid & ext_expected;
  assign port_long = port_desc.opt_len > 6'(OPT_BYTES_FIRST);
  assign port_bad = int'(port_desc.engine) >= NUM_ENGINES;
  assign allocate = port_first & ~port_bad;
  assign ext_write = port_ext & ~ext_dropped;
  assign ext_expected_next = port_valid ? port_first & port_long : ext_expected;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : decode
    assign port_engine[engine] = port_desc.engine == ENGINE_BITS'(engine);
  end

  // window state
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_long;
  logic [ENTRIES-1:0] entry_has_ext;
  logic [ENTRIES-1:0] entry_head;
  logic [ENTRIES-1:0][NUM_ENGINES-1:0] entry_engine;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][ENTRIES-1:0] waits_for;
  logic [ENTRIES-1:0][ENTRIES-1:0] waits_for_next;
  logic [ENTRIES-1:0][FIRST_BITS-1:0] entry_first;
  logic [ENTRIES-1:0][EXT_BITS-1:0] entry_ext;
  logic [COUNT_BITS-1:0] occupied;
  logic [COUNT_BITS-1:0] occupied_next;

  // free entry
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] allocate_slot;
  logic [ENTRIES-1:0] ext_write_slot;

  assign free = ~entry_valid;
  assign free_slot = free & (~free + 1'b1);
  assign allocate_slot = allocate ? free_slot : '0;

  // an extension beat follows its first beat, so at most one entry waits for one
  assign ext_write_slot = ext_write ? entry_valid & entry_long & ~entry_has_ext : '0;

  // credits per engine
  logic [NUM_ENGINES-1:0] one_credit;
  logic [NUM_ENGINES-1:0] two_credits;

  // selection
  logic second_beat;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] chosen;
  logic [ENTRIES-1:0] leave;
  logic chosen_long;
  logic [NUM_ENGINES-1:0] chosen_engine;

  // choice register, one cycle ahead of the data
  logic [ENTRIES-1:0] take_first;
  logic [ENTRIES-1:0] take_ext;
  logic [NUM_ENGINES-1:0] take_engine;

  // oldest eligible entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = entry_valid[i]
                  & entry_head[i]
                  & (~entry_long[i] | entry_has_ext[i] | ext_write_slot[i])
                  & |(entry_engine[i] & (entry_long[i] ? two_credits : one_credit))
                  & ~second_beat;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      chosen[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          chosen[i] = chosen[i] & ~(eligible[j] & older[j][i]);
        end
      end
    end
  end

  always_comb begin
    chosen_engine = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      chosen_engine = chosen_engine | (entry_engine[i] & {NUM_ENGINES{chosen[i]}});
    end
  end

  // a long entry leaves with its extension beat, one cycle after its choice
  assign chosen_long = (chosen & entry_long) != '0;
  assign leave = (chosen & ~entry_long) | (second_beat ? take_first : '0);

  // order per engine
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (allocate_slot[i]) begin
          waits_for_next[i][j] = entry_valid[j] & ~leave[j] & ((entry_engine[j] & port_engine) != '0);
        end else begin
          waits_for_next[i][j] = waits_for[i][j] & ~leave[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    waits_for <= waits_for_next;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_head[i] <= waits_for_next[i] == '0;
    end
  end

  // age order, written when an entry is taken
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i != j && allocate_slot[j]) begin
          older[i][j] <= 1'b1;
        end else if (i != j && allocate_slot[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_has_ext <= '0;
      occupied <= '0;
    end else begin
      entry_valid <= (entry_valid | allocate_slot) & ~leave;
      entry_has_ext <= (entry_has_ext & ~allocate_slot) | ext_write_slot;
      occupied <= occupied_next;
    end
  end

  // entry contents
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic first_clk;
    logic ext_clk;
    logic long;
    logic [NUM_ENGINES-1:0] engine;
    logic [FIRST_BITS-1:0] first;
    logic [EXT_BITS-1:0] ext;

    rxe_clock_gate first_gate (
      .clk(clk),
      .enable(allocate_slot[i]),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    rxe_clock_gate ext_gate (
      .clk(clk),
      .enable(ext_write_slot[i]),
      .test_enable(scan_en),
      .gated_clk(ext_clk)
    );

    always_ff @(posedge first_clk) begin
      long <= port_long;
      engine <= port_engine;
      first <= port_data[FIRST_BITS-1:0];
    end

    always_ff @(posedge ext_clk) begin
      ext <= port_data[EXT_BITS-1:0];
    end

    assign entry_long[i] = long;
    assign entry_engine[i] = engine;
    assign entry_first[i] = first;
    assign entry_ext[i] = ext;
  end

  // input ready
  // ready keeps an entry free for the beat that may be taken in this cycle. Both
  // outcomes of the choice are formed ahead of it because the choice arrives late.
  logic reserve;
  logic leave_any;
  logic [COUNT_BITS-1:0] occupied_kept;
  logic [COUNT_BITS-1:0] occupied_left;
  logic ready_kept;
  logic ready_left;
  logic ready_for_ext;

  assign leave_any = leave != '0;
  assign reserve = desc_ready & ~ext_expected_next;
  assign ready_for_ext = ext_expected_next & ~desc_ready;
  assign occupied_kept = occupied + COUNT_BITS'(allocate);
  assign occupied_left = occupied_kept - COUNT_BITS'(1);
  assign ready_kept = occupied_kept + COUNT_BITS'(reserve) < COUNT_BITS'(ENTRIES) || ready_for_ext;
  assign ready_left = occupied_left + COUNT_BITS'(reserve) < COUNT_BITS'(ENTRIES) || ready_for_ext;
  assign occupied_next = leave_any ? occupied_left : occupied_kept;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= leave_any ? ready_left : ready_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_ready <= 1'b0;
      ext_expected <= 1'b0;
      ext_dropped <= 1'b0;
    end else begin
      pin_ready <= desc_ready;
      ext_expected <= ext_expected_next;
      if (port_first) begin
        ext_dropped <= port_bad;
      end
    end
  end

  // choice register
  always_ff @(posedge clk) begin
    if (reset) begin
      take_engine <= '0;
      second_beat <= 1'b0;
    end else begin
      take_engine <= second_beat ? take_engine : chosen_engine;
      second_beat <= chosen_long;
    end
  end

  always_ff @(posedge clk) begin
    take_first <= chosen;
    take_ext <= second_beat ? take_first : '0;
  end

  // dispatch register
  // The data mux follows the choice register, because the choice also drives
  // the credit and order updates and would be too late with 255 more loads. An
  // entry that has left can be taken again while the mux reads it, but it is
  // written only at the end of that cycle, so the mux sees its old contents.
  logic dispatch_clk;
  logic [DESC_BITS-1:0] taken_data;

  always_comb begin
    taken_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      taken_data[FIRST_BITS-1:0] = taken_data[FIRST_BITS-1:0] | (entry_first[i] & {FIRST_BITS{take_first[i]}});
      taken_data[EXT_BITS-1:0] = taken_data[EXT_BITS-1:0] | (entry_ext[i] & {EXT_BITS{take_ext[i]}});
    end
    taken_data[DESC_BITS-1] = take_ext != '0;
  end

  rxe_clock_gate dispatch_gate (
    .clk(clk),
    .enable(take_engine != '0),
    .test_enable(scan_en),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    engine_data <= taken_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= take_engine;
    end
  end

  // credit counters
  // the beats sent in the last cycle are kept apart and taken off at the start of
  // the next choice, which leaves the late choice only a register to set
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : credit
    logic [CREDIT_BITS-1:0] count;
    logic [CREDIT_BITS-1:0] available;
    logic [1:0] spent;
    logic [DESC_CREDITS:1] at_least;

    assign available = count - CREDIT_BITS'(spent) + CREDIT_BITS'(engine_credit[engine]);

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= CREDIT_BITS'(DESC_CREDITS);
        spent <= '0;
        at_least <= '1;
      end else begin
        count <= available;
        spent <= chosen_engine[engine] ? (chosen_long ? 2'd2 : 2'd1) : 2'd0;
        for (int level = 1; level <= DESC_CREDITS; level++) begin
          at_least[level] <= available >= CREDIT_BITS'(level);
        end
      end
    end

    always_comb begin
      case (spent)
        2'd0: begin
          one_credit[engine] = at_least[1];
          two_credits[engine] = at_least[2];
        end
        2'd1: begin
          one_credit[engine] = at_least[2];
          two_credits[engine] = at_least[3];
        end
        default: begin
          one_credit[engine] = at_least[3];
          two_credits[engine] = at_least[4];
        end
      endcase
    end
  end

  // engine index out of range, possible only below 8 engines
  if (NUM_ENGINES < 2 ** ENGINE_BITS) begin : bad_engine
    logic count_clk;
    logic event_load;
    logic event_clk;
    evt_t bad_event;

    assign event_load = port_first & port_bad & (~event_valid | event_pop);
    assign bad_event.code = EVT_BAD_ENGINE;
    assign bad_event.engine = port_desc.engine;
    assign bad_event.slot = port_desc.slot;
    assign bad_event.state = '0;
    assign bad_event.tag = port_desc.tag;
    assign bad_event.info = 31'(PORT);

    rxe_clock_gate count_gate (
      .clk(clk),
      .enable(reset | (port_first & port_bad)),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    // the carry into the upper half comes from a register to keep the adders short
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic low_full;

    always_ff @(posedge count_clk) begin
      if (reset) begin
        count_low <= '0;
        count_high <= '0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 16'd1;
        low_full <= count_low == 16'hfffe;
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end

    assign bad_engine_count = {count_high, count_low};

    rxe_clock_gate event_gate (
      .clk(clk),
      .enable(event_load),
      .test_enable(scan_en),
      .gated_clk(event_clk)
    );

    always_ff @(posedge event_clk) begin
      event_data <= bad_event;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        event_valid <= 1'b0;
      end else if (event_load) begin
        event_valid <= 1'b1;
      end else if (event_pop) begin
        event_valid <= 1'b0;
      end
    end
  end else begin : every_engine
    assign bad_engine_count = '0;
    assign event_valid = 1'b0;
    assign event_data = '0;
  end

endmodule
