module rxe_ring_node
  import rxe_pkg::*;
#(
  parameter bit TOP_NODE = 1'b0
) (
  input  logic clk_ring,
  input  logic ring_reset,
  input  logic clk_core,
  input  logic core_reset,
  input  logic [3:0] node_id,
  input  logic [3:0] id_extra,
  input  logic ring_in_valid,
  input  logic ring_in_first,
  input  logic ring_in_last,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_first,
  output logic ring_out_last,
  output logic [31:0] ring_out_data,
  input  logic core_ready,
  output logic req_valid,
  output ring_request_t req,
  input  logic req_done,
  input  logic [191:0] req_rdata,
  input  logic scan_en
);

  localparam int DATA_WORDS = CCB_BITS / RING_BITS;
  // the top's node has only single-word registers behind it
  localparam int HELD_WORDS = TOP_NODE ? 1 : DATA_WORDS;
  localparam logic [19:0] FIRST_CORE_REGISTER = 20'h00010;
  localparam logic [19:0] LAST_CORE_REGISTER = 20'h0003F;
  localparam logic [19:0] SLOTS = 20'd1024;

  // far domain views
  logic core_reset_seen;
  logic core_ready_seen;
  logic ring_reset_seen;

  rxe_sync core_reset_sync (
    .clk(clk_ring),
    .d(core_reset),
    .q(core_reset_seen)
  );

  rxe_sync core_ready_sync (
    .clk(clk_ring),
    .d(core_ready),
    .q(core_ready_seen)
  );

  rxe_sync ring_reset_sync (
    .clk(clk_core),
    .d(ring_reset),
    .q(ring_reset_seen)
  );

  // each end keeps following the far toggle for two cycles after a reset of
  // either side, so that a toggle clear still in its synchronizer is taken for
  // neither a request nor an answer. The core end of an engine waits for the
  // ccb scrub instead, which is far longer.
  logic [1:0] ring_settle;
  logic ring_settling;
  logic core_hold;

  always_ff @(posedge clk_ring) begin
    if (ring_reset | core_reset_seen) begin
      ring_settle <= 2'd2;
    end else if (ring_settling) begin
      ring_settle <= ring_settle - 2'd1;
    end
  end

  assign ring_settling = ring_settle != '0;

  if (TOP_NODE) begin : core_settle
    logic [1:0] count;

    always_ff @(posedge clk_core) begin
      if (core_reset | ring_reset_seen) begin
        count <= 2'd2;
      end else if (count != '0) begin
        count <= count - 2'd1;
      end
    end

    assign core_hold = ~core_ready | (count != '0);
  end else begin : core_scrub
    assign core_hold = ~core_ready;
  end

  // crossings
  logic launch;
  logic request_busy;
  logic request_pending;
  logic request_take;
  logic return_busy;
  logic return_pending;

  rxe_crossing request_crossing (
    .clk_source(clk_ring),
    .source_reset(ring_reset),
    .source_far_reset(core_reset_seen),
    .source_hold(ring_settling),
    .send(launch),
    .busy(request_busy),
    .clk_destination(clk_core),
    .destination_reset(core_reset),
    .destination_far_reset(ring_reset_seen),
    .destination_hold(core_hold),
    .pending(request_pending),
    .take(request_take)
  );

  rxe_crossing return_crossing (
    .clk_source(clk_core),
    .source_reset(core_reset),
    .source_far_reset(ring_reset_seen),
    .source_hold(core_hold),
    .send(request_take),
    .busy(return_busy),
    .clk_destination(clk_ring),
    .destination_reset(ring_reset),
    .destination_far_reset(core_reset_seen),
    .destination_hold(ring_settling),
    .pending(return_pending),
    .take(return_pending)
  );

  // word kinds
  ring_header_t header;
  logic in_packet;
  logic header_word;
  logic data_word;
  logic trailer_word;

  assign header = ring_in_data;
  assign header_word = ring_in_valid & ring_in_first;
  assign data_word = ring_in_valid & ~ring_in_first & ~ring_in_last & in_packet;
  assign trailer_word = ring_in_valid & ~ring_in_first & ring_in_last & in_packet;

  // held request, stable while the crossing is busy
  logic [2:0] held_op;
  logic [19:0] held_address;
  logic [HELD_WORDS-1:0][RING_BITS-1:0] held_data;

  // header decode
  logic header_hit;
  logic header_ring_register;
  logic header_core_register;
  logic header_slot;
  logic header_known;
  logic header_to_core;
  logic header_read;
  logic header_same_read;
  logic [2:0] header_words;

  always_comb begin
    header_hit = header.node == node_id;
    header_ring_register = header.address == REG_STATUS || header.address == REG_ID;
    header_core_register = header.address >= FIRST_CORE_REGISTER && header.address <= LAST_CORE_REGISTER;
    header_slot = header.address < SLOTS;
    header_known = 1'b0;
    header_to_core = 1'b0;
    header_read = 1'b0;
    header_words = 3'd1;
    case (header.op)
      RING_REG_READ: begin
        header_known = header_ring_register | header_core_register;
        header_to_core = header_core_register;
        header_read = header_core_register;
      end
      RING_REG_WRITE: begin
        header_known = header_core_register;
        header_to_core = header_core_register;
      end
      RING_CCB_INSTALL: begin
        header_words = 3'(DATA_WORDS);
        header_known = ~TOP_NODE & header_slot;
        header_to_core = ~TOP_NODE & header_slot;
      end
      RING_CCB_READ: begin
        header_words = 3'(DATA_WORDS);
        header_known = ~TOP_NODE & header_slot;
        header_to_core = ~TOP_NODE & header_slot;
        header_read = ~TOP_NODE & header_slot;
      end
      RING_FIELD_UPDATE: begin
        header_words = 3'd2;
        header_known = ~TOP_NODE & header_slot;
        header_to_core = ~TOP_NODE & header_slot;
      end
      default: begin
        header_known = 1'b0;
      end
    endcase
    header_same_read = header_read && header.op == held_op && header.address == held_address;
  end

  // packet state
  logic matched;
  logic packet_known;
  logic packet_read;
  logic packet_ring_read;
  logic packet_id_read;
  logic packet_snapshot_hit;
  logic collecting;
  logic [2:0] packet_words;
  logic [2:0] data_words;
  logic awaiting_return;
  logic snapshot_valid;
  logic snapshot_armed;
  logic busy;
  logic core_open;
  logic header_hit_snapshot;
  logic header_collect;
  logic header_clear;

  assign busy = request_busy | awaiting_return;
  assign core_open = core_ready_seen & ~core_reset_seen;
  assign header_hit_snapshot = header_same_read & snapshot_valid;
  assign header_collect = header_word & header_hit & header_to_core & ~busy & ~header_hit_snapshot;
  assign header_clear = header_word & header_hit & ~(header_same_read & snapshot_armed);

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      in_packet <= 1'b0;
      matched <= 1'b0;
      collecting <= 1'b0;
    end else if (header_word) begin
      in_packet <= ~ring_in_last;
      matched <= header_hit;
      collecting <= header_collect;
    end else if (trailer_word) begin
      in_packet <= 1'b0;
    end
  end

  logic header_clk;
  logic held_clk;

  rxe_clock_gate header_gate (
    .clk(clk_ring),
    .enable(header_word),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    packet_known <= header_known;
    packet_read <= header_read;
    packet_ring_read <= header.op == RING_REG_READ && header_ring_register;
    packet_id_read <= header.address == REG_ID;
    packet_snapshot_hit <= header_hit_snapshot;
    packet_words <= header_words;
  end

  always_ff @(posedge clk_ring) begin
    if (header_word) begin
      data_words <= 3'd0;
    end else if (data_word && data_words != 3'd7) begin
      data_words <= data_words + 3'd1;
    end
  end

  rxe_clock_gate held_gate (
    .clk(clk_ring),
    .enable(header_collect),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_op <= header.op;
    held_address <= header.address;
  end

  for (genvar word = 0; word < HELD_WORDS; word++) begin : collect
    logic word_clk;
    logic [RING_BITS-1:0] data;

    rxe_clock_gate word_gate (
      .clk(clk_ring),
      .enable(data_word && collecting && data_words == 3'(word)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= ring_in_data;
    end

    assign held_data[word] = data;
  end

  // trailer status
  logic [1:0] trailer_status;

  always_comb begin
    trailer_status = RING_STATUS_ERROR;
    launch = 1'b0;
    if (!packet_known || data_words != packet_words) begin
      trailer_status = RING_STATUS_ERROR;
    end else if (packet_ring_read || (packet_snapshot_hit && core_open)) begin
      trailer_status = RING_STATUS_DONE;
    end else if (!collecting || !core_open || busy || ring_settling) begin
      trailer_status = RING_STATUS_RETRY;
    end else begin
      trailer_status = packet_read ? RING_STATUS_RETRY : RING_STATUS_DONE;
      launch = trailer_word & matched;
    end
  end

  // crossing state of the ring end
  always_ff @(posedge clk_ring) begin
    if (ring_reset | core_reset_seen) begin
      awaiting_return <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_armed <= 1'b0;
    end else begin
      if (launch) begin
        awaiting_return <= 1'b1;
      end else if (return_pending) begin
        awaiting_return <= 1'b0;
      end
      if (header_clear) begin
        snapshot_valid <= 1'b0;
        snapshot_armed <= 1'b0;
      end else if (launch) begin
        snapshot_armed <= packet_read;
      end else if (return_pending) begin
        snapshot_valid <= snapshot_armed;
        snapshot_armed <= 1'b0;
      end
    end
  end

  // core end
  logic [HELD_WORDS-1:0][RING_BITS-1:0] snapshot;
  logic snapshot_clk;

  assign req_valid = request_pending & ~return_busy;
  assign request_take = req_done & req_valid;
  assign req.op = held_op;
  assign req.address = held_address;
  assign req.data = CCB_BITS'(held_data);

  rxe_clock_gate snapshot_gate (
    .clk(clk_core),
    .enable(request_take),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= req_rdata[HELD_WORDS*RING_BITS-1:0];
  end

  // outgoing word
  logic [31:0] ring_register;
  logic [7:0][RING_BITS-1:0] snapshot_words;
  logic [31:0] out_data;

  assign ring_register = packet_id_read ? {24'd0, id_extra, node_id} : {30'd0, busy, core_open};
  assign snapshot_words = {{(8 - HELD_WORDS){32'd0}}, snapshot};

  always_comb begin
    out_data = ring_in_data;
    if (data_word && matched && packet_ring_read && data_words == 3'd0) begin
      out_data = ring_register;
    end
    if (data_word && matched && packet_snapshot_hit && data_words < 3'(DATA_WORDS)) begin
      out_data = snapshot_words[data_words];
    end
    if (trailer_word && matched) begin
      out_data[1:0] = trailer_status;
    end
    if (header_word && ring_in_last && header_hit) begin
      out_data[1:0] = RING_STATUS_ERROR;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out_data <= out_data;
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_last <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_first <= ring_in_first;
      ring_out_last <= ring_in_last;
    end
  end

`ifndef SYNTHESIS
  // Scan shift loads every flop through its clock gates' test enable and
  // leaves the state undefined until both resets, as at power-up, so the
  // checks below rest from the first shift edge until both resets follow.
  bit shift_ring_pending = 1'b0;
  bit shift_core_pending = 1'b0;
  logic checks_off;

  always @(posedge clk_ring or posedge scan_en) begin
    if (scan_en) begin
      shift_ring_pending <= 1'b1;
    end else if (ring_reset) begin
      shift_ring_pending <= 1'b0;
    end
  end

  always @(posedge clk_core or posedge scan_en) begin
    if (scan_en) begin
      shift_core_pending <= 1'b1;
    end else if (core_reset) begin
      shift_core_pending <= 1'b0;
    end
  end

  assign checks_off = scan_en | shift_ring_pending | shift_core_pending;

  // held request and snapshot checks of the crossings
  held_request_stable: assert property (@(posedge clk_ring) disable iff (ring_reset || checks_off)
    $past(busy) |-> $stable({held_op, held_address, held_data}))
    else $error("held request changed while its crossing was busy");

  request_within_busy: assert property (@(posedge clk_core) disable iff (core_reset || checks_off)
    req_valid |-> busy)
    else $error("request visible to the core while the ring end was idle");

  request_stable_core: assert property (@(posedge clk_core) disable iff (core_reset || checks_off)
    req_valid && $past(req_valid) |-> $stable({held_op, held_address, held_data}))
    else $error("held request changed while the core saw it");

  snapshot_quiet: assert property (@(posedge clk_core) disable iff (core_reset || checks_off)
    request_take |-> !snapshot_valid && !(matched && packet_snapshot_hit))
    else $error("snapshot reloaded while the ring end could read it");
`endif

endmodule
