module rxe_engine
  import rxe_pkg::*;
(
  input  logic clk_core,
  input  logic clk_ring,
  input  logic core_reset,
  input  logic ring_reset,
  input  logic [ENGINE_BITS-1:0] engine_id,
  input  logic desc0_valid,
  input  logic [DESC_BITS-1:0] desc0_data,
  output logic desc0_credit,
  input  logic desc1_valid,
  input  logic [DESC_BITS-1:0] desc1_data,
  output logic desc1_credit,
  output logic cmd_valid,
  output logic [CMD_BITS-1:0] cmd_data,
  input  logic cmd_credit,
  output logic evt_valid,
  output logic [EVT_BITS-1:0] evt_data,
  input  logic evt_credit,
  input  logic ring_in_valid,
  input  logic ring_in_first,
  input  logic ring_in_last,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_first,
  output logic ring_out_last,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // region resets
  logic reset;
  logic ring_region_reset;

  always_ff @(posedge clk_core) begin
    reset <= core_reset;
  end

  always_ff @(posedge clk_ring) begin
    ring_region_reset <= ring_reset;
  end

  // engine index, in both domains
  logic [ENGINE_BITS-1:0] engine_index;
  logic [ENGINE_BITS-1:0] ring_engine_index;

  always_ff @(posedge clk_core) begin
    engine_index <= engine_id;
  end

  always_ff @(posedge clk_ring) begin
    ring_engine_index <= engine_id;
  end

  // returned output credits
  logic cmd_credit_returned;
  logic evt_credit_returned;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      cmd_credit_returned <= 1'b0;
      evt_credit_returned <= 1'b0;
    end else begin
      cmd_credit_returned <= cmd_credit;
      evt_credit_returned <= evt_credit;
    end
  end

  // ring node
  logic core_ready;
  logic req_valid;
  ring_request_t req;
  logic req_done;
  logic [CCB_BITS-1:0] req_rdata;

  rxe_ring_node #(
    .TOP_NODE(1'b0)
  ) ring_node (
    .clk_ring(clk_ring),
    .ring_reset(ring_region_reset),
    .clk_core(clk_core),
    .core_reset(reset),
    .node_id(4'(ring_engine_index) + 4'd1),
    .id_extra(4'd0),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .core_ready(core_ready),
    .req_valid(req_valid),
    .req(req),
    .req_done(req_done),
    .req_rdata(req_rdata),
    .scan_en(scan_en)
  );

  // input buffers
  logic [1:0] head_valid;
  desc_t [1:0] head;
  logic [1:0] pop;

  rxe_input_buffer port0_buffer (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .beat_valid(desc0_valid),
    .beat_data(desc0_data),
    .pop(pop[0]),
    .head_valid(head_valid[0]),
    .head_data(head[0]),
    .credit(desc0_credit)
  );

  rxe_input_buffer port1_buffer (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .beat_valid(desc1_valid),
    .beat_data(desc1_data),
    .pop(pop[1]),
    .head_valid(head_valid[1]),
    .head_data(head[1]),
    .credit(desc1_credit)
  );

  // ccb scrub after reset
  logic [BANK_ADDR_BITS-1:0] scrub_address;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      core_ready <= 1'b0;
      scrub_address <= '0;
    end else if (!core_ready) begin
      scrub_address <= scrub_address + 1'b1;
      core_ready <= scrub_address == '1;
    end
  end

  // ring requests
  logic request_taken;
  logic request_open;
  logic update_waiting;
  logic ccb_waiting;
  logic register_request;
  logic [SLOT_BITS-1:0] request_slot;

  assign request_open = req_valid && !request_taken && core_ready;
  assign update_waiting = request_open && req.op == RING_FIELD_UPDATE;
  assign ccb_waiting = request_open && (req.op == RING_CCB_INSTALL || req.op == RING_CCB_READ);
  assign register_request = request_open && !update_waiting && !ccb_waiting;
  assign request_slot = req.address[SLOT_BITS-1:0];

  // admission
  logic [6:1] stage_valid;
  logic [2:0] cmd_credits;
  logic [1:0] evt_credits;
  logic admit_allowed;
  logic [1:0] port_ready;
  logic last_port;
  logic [1:0] admit_port;
  logic admit_update;
  logic admit;

  // no admission 1, 2, 3 or 5 cycles after the last one
  assign admit_allowed = core_ready
    && !stage_valid[1]
    && !stage_valid[2]
    && !stage_valid[3]
    && !stage_valid[5]
    && cmd_credits != '0
    && evt_credits != '0;

  for (genvar p = 0; p < 2; p++) begin : gen_port_ready
    assign port_ready[p] = head_valid[p] && !(ccb_waiting && head[p].slot == request_slot);
  end

  assign admit_update = admit_allowed && update_waiting;
  assign admit_port[0] = admit_allowed && !update_waiting && port_ready[0] && (!port_ready[1] || last_port);
  assign admit_port[1] = admit_allowed && !update_waiting && port_ready[1] && (!port_ready[0] || !last_port);
  assign admit = admit_update || admit_port != '0;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      stage_valid <= '0;
      last_port <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], admit};
      if (admit_port != '0) begin
        last_port <= admit_port[1];
      end
    end
  end

  // descriptor register
  desc_t update_desc;
  desc_t desc_next;
  desc_t desc;
  logic desc_update;
  logic desc_update_kind;
  logic desc_update_fin;
  logic desc_port;
  logic two_beat;
  logic desc_clk;

  always_comb begin
    update_desc = '0;
    update_desc.slot = request_slot;
    update_desc.seq = req.data[63:32];
  end

  assign desc_next = ({DESC_BITS{admit_port[0]}} & head[0])
    | ({DESC_BITS{admit_port[1]}} & head[1])
    | ({DESC_BITS{admit_update}} & update_desc);

  rxe_clock_gate desc_gate (
    .clk(clk_core),
    .enable(admit),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= desc_next;
    desc_update <= admit_update;
    desc_update_kind <= admit_update & req.data[0];
    desc_update_fin <= admit_update & req.data[1];
    desc_port <= admit_port[1];
  end

  // The extension beat is taken from its buffer in S1. Dispatch sends it in
  // the cycle after its first beat, so it is there even when the first beat
  // was admitted in the cycle after its arrival.
  logic [OPT_BYTES_EXT-1:0][7:0] ext_beat_bytes;

  assign two_beat = desc.opt_len > 6'(OPT_BYTES_FIRST);
  assign ext_beat_bytes = desc_port ? head[1][8*OPT_BYTES_EXT-1:0] : head[0][8*OPT_BYTES_EXT-1:0];
  assign pop[0] = admit_port[0] || (stage_valid[1] && two_beat && !desc_port);
  assign pop[1] = admit_port[1] || (stage_valid[1] && two_beat && desc_port);

  // option parser, S1 and S2
  option_result_t options;

  rxe_option_parser option_parser (
    .clk(clk_core),
    .scan_en(scan_en),
    .walk_valid(stage_valid[1]),
    .extract_valid(stage_valid[2]),
    .two_beat(two_beat),
    .opt_len(desc.opt_len),
    .first_bytes(desc.opt),
    .ext_beat_bytes(ext_beat_bytes),
    .result(options)
  );

  // ccb store, read in S1 and written back in S6
  ccb_t updated;
  decision_t decision;
  ccb_t ccb_read;
  ccb_t ccb_read_data;
  logic slot_in_flight;
  logic ccb_go;
  logic [1:0] capture_bank;

  // A ring access takes a cycle with neither an operation read (S1) nor a
  // write-back (S6), so the bank mux is free for its read data a cycle later.
  assign slot_in_flight = (stage_valid[4:2] != '0 && desc.slot == request_slot)
    || (stage_valid[5] && decision.slot == request_slot);
  assign ccb_go = ccb_waiting && !stage_valid[1] && !stage_valid[6] && !slot_in_flight;
  assign capture_bank = stage_valid[2] ? desc.slot[1:0] : request_slot[1:0];

  rxe_ccb_store ccb_store (
    .clk(clk_core),
    .scan_en(scan_en),
    .read_valid(stage_valid[1]),
    .read_slot(desc.slot),
    .write_valid(stage_valid[6]),
    .write_slot(decision.slot),
    .write_data(updated),
    .ring_valid(ccb_go),
    .ring_write(req.op == RING_CCB_INSTALL),
    .ring_slot(request_slot),
    .ring_data(req.data),
    .scrub_valid(!core_ready),
    .scrub_address(scrub_address),
    .capture_valid(stage_valid[2]),
    .capture_bank(capture_bank),
    .ccb(ccb_read),
    .read_data(ccb_read_data)
  );

  // forwarding from the operation admitted 4 cycles earlier
  logic forward;
  ccb_t current;

  always_ff @(posedge clk_core) begin
    if (stage_valid[2]) begin
      forward <= stage_valid[6] && decision.slot == desc.slot;
    end
  end

  assign current = forward ? updated : ccb_read;

  // compare, S3
  logic [2:0] ts_epoch;
  logic [31:0] seq_end;
  logic [31:0] seq_end_fin;
  logic [31:0] seq_syn;
  logic [31:0] seq_last;
  compare_result_t compare;

  rxe_segment_compare segment_compare (
    .clk(clk_core),
    .scan_en(scan_en),
    .sum_valid(stage_valid[1]),
    .compare_valid(stage_valid[3]),
    .desc(desc),
    .update(desc_update),
    .current(current),
    .options(options),
    .ts_epoch(ts_epoch),
    .seq_end(seq_end),
    .seq_end_fin(seq_end_fin),
    .seq_syn(seq_syn),
    .seq_last(seq_last),
    .compare(compare)
  );

  // decision, S4
  rxe_segment_update segment_update (
    .clk(clk_core),
    .scan_en(scan_en),
    .valid(stage_valid[4]),
    .desc(desc),
    .update(desc_update),
    .update_kind(desc_update_kind),
    .update_fin(desc_update_fin),
    .current(current),
    .compare(compare),
    .options(options),
    .seq_end(seq_end),
    .seq_end_fin(seq_end_fin),
    .seq_syn(seq_syn),
    .ts_epoch(ts_epoch),
    .updated(updated),
    .decision(decision)
  );

  // command and event build, S5
  rxe_command_build command_build (
    .clk(clk_core),
    .scan_en(scan_en),
    .valid(stage_valid[5]),
    .engine_index(engine_index),
    .updated(updated),
    .decision(decision),
    .seq_last(seq_last),
    .mss(options.mss),
    .command(cmd_data),
    .notice(evt_data)
  );

  // outputs, S6
  always_ff @(posedge clk_core) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      cmd_valid <= stage_valid[6] && decision.command;
      evt_valid <= stage_valid[6] && decision.notify;
    end
  end

  // output credits, spent at admission
  logic cmd_unused;
  logic evt_unused;

  assign cmd_unused = stage_valid[6] && !decision.command;
  assign evt_unused = stage_valid[6] && !decision.notify;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      cmd_credits <= 3'(CMD_CREDITS);
      evt_credits <= 2'(EVT_CREDITS);
    end else begin
      cmd_credits <= cmd_credits - 3'(admit) + 3'(cmd_credit_returned) + 3'(cmd_unused);
      evt_credits <= evt_credits - 2'(admit) + 2'(evt_credit_returned) + 2'(evt_unused);
    end
  end

  // registers and counters
  logic [31:0] seg_count;
  logic [31:0] drop_count;
  logic [31:0] register_value;
  logic [31:0] register_read_data;
  logic ccb_read_return;
  logic request_act;
  logic count_clk;
  logic register_clk;

  always_comb begin
    case (req.address)
      REG_TS_EPOCH: register_value = 32'(ts_epoch);
      REG_SEG_COUNT: register_value = seg_count;
      REG_DROP_COUNT: register_value = drop_count;
      default: register_value = '0;
    endcase
  end

  assign request_act = register_request || admit_update || ccb_go;

  rxe_clock_gate count_gate (
    .clk(clk_core),
    .enable(reset || stage_valid[6]),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      seg_count <= '0;
      drop_count <= '0;
    end else begin
      if (decision.segment) begin
        seg_count <= seg_count + 32'd1;
      end
      if (decision.command && decision.opcode == CMD_DROP) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      ts_epoch <= '0;
      request_taken <= 1'b0;
      req_done <= 1'b0;
      ccb_read_return <= 1'b0;
    end else begin
      if (register_request && req.op == RING_REG_WRITE && req.address == REG_TS_EPOCH) begin
        ts_epoch <= req.data[2:0];
      end
      request_taken <= req_valid && (request_taken || request_act);
      req_done <= request_act;
      ccb_read_return <= ccb_go && req.op == RING_CCB_READ;
    end
  end

  rxe_clock_gate register_gate (
    .clk(clk_core),
    .enable(register_request),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    register_read_data <= register_value;
  end

  assign req_rdata = ccb_read_return ? ccb_read_data : CCB_BITS'(register_read_data);

`ifndef SYNTHESIS
  // engine_id is tied at the top, so its hold paths are not timed
  // Two edges pass before the first check, because a simulator may sample
  // the start flag after its first update and has no earlier value of
  // engine_id then.
  logic [1:0] core_started = 2'b00;
  logic [1:0] ring_started = 2'b00;

  always_ff @(posedge clk_core) core_started <= {core_started[0], 1'b1};
  always_ff @(posedge clk_ring) ring_started <= {ring_started[0], 1'b1};

  engine_id_static_core: assert property (@(posedge clk_core) disable iff (core_reset || !core_started[1])
    $stable(engine_id))
    else $error("engine_id changed after reset");

  engine_id_static_ring: assert property (@(posedge clk_ring) disable iff (ring_reset || !ring_started[1])
    $stable(engine_id))
    else $error("engine_id changed after reset");
`endif

endmodule
