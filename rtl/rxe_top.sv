module rxe_top
  import rxe_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic desc0_valid,
  output logic desc0_ready,
  input  logic [DESC_BITS-1:0] desc0_data,
  input  logic desc1_valid,
  output logic desc1_ready,
  input  logic [DESC_BITS-1:0] desc1_data,
  output logic cmd0_valid,
  input  logic cmd0_ready,
  output logic [CMD_BITS-1:0] cmd0_data,
  output logic cmd1_valid,
  input  logic cmd1_ready,
  output logic [CMD_BITS-1:0] cmd1_data,
  output logic evt_valid,
  input  logic evt_ready,
  output logic [EVT_BITS-1:0] evt_data,
  input  logic ring_in_valid,
  input  logic ring_in_first,
  input  logic ring_in_last,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_first,
  output logic ring_out_last,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUP_A = 4;
  localparam int GROUP_B = NUM_ENGINES - GROUP_A;
  localparam int POCKETS = 2;
  localparam int CORE_REGIONS = POCKETS + NUM_ENGINES;
  localparam int RING_REGIONS = 1 + NUM_ENGINES;
  localparam int SPINE_EVENTS = 4;
  localparam int SPINE_CREDIT_BITS = $clog2(SPINE_EVENTS) + 1;

  if (NUM_ENGINES < 6 || NUM_ENGINES > 8) begin : engine_count_check
    $error("NUM_ENGINES must be 6, 7 or 8");
  end

  // pocket of each engine
  function automatic int pocket_of(int engine);
    return engine < GROUP_A ? 0 : 1;
  endfunction

  function automatic logic [NUM_ENGINES-1:0] pocket_engines(int pocket);
    logic [NUM_ENGINES-1:0] engines;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      engines[engine] = pocket_of(engine) == pocket;
    end
    return engines;
  endfunction

  // down the west column of even engines, back up the odd ones
  function automatic int ring_position(int engine);
    int evens;
    int last_odd;
    evens = (NUM_ENGINES + 1) / 2;
    last_odd = NUM_ENGINES % 2 == 0 ? NUM_ENGINES - 1 : NUM_ENGINES - 2;
    if (engine % 2 == 0) begin
      return engine / 2;
    end
    return evens + (last_odd - engine) / 2;
  endfunction

  // region resets
  logic [CORE_REGIONS-1:0] core_reset;
  logic [RING_REGIONS-1:0] ring_reset;
  logic [POCKETS-1:0] pocket_reset;
  logic core_port_reset;
  logic ring_port_reset;
  logic top_ring_reset;

  rxe_reset_sync #(
    .REGIONS(CORE_REGIONS)
  ) core_reset_sync (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .port_reset(core_port_reset),
    .reset(core_reset)
  );

  rxe_reset_sync #(
    .REGIONS(RING_REGIONS)
  ) ring_reset_sync (
    .clk(clk_ring),
    .reset_n(rst_ring_n),
    .port_reset(ring_port_reset),
    .reset(ring_reset)
  );

  assign pocket_reset = core_reset[POCKETS-1:0];
  assign top_ring_reset = ring_reset[0];

  // descriptor ports
  logic [POCKETS-1:0] desc_valid;
  logic [POCKETS-1:0] desc_ready;
  logic [POCKETS-1:0][DESC_BITS-1:0] desc_data;
  logic [POCKETS-1:0][NUM_ENGINES-1:0] dispatch_valid;
  logic [POCKETS-1:0][DESC_BITS-1:0] dispatch_data;
  logic [POCKETS-1:0][NUM_ENGINES-1:0] dispatch_credit;
  logic [POCKETS-1:0] bad_event_valid;
  logic [POCKETS-1:0][EVT_BITS-1:0] bad_event_data;
  logic [POCKETS-1:0] bad_event_pop;
  logic [POCKETS-1:0][31:0] bad_engine_count;
  logic [POCKETS-1:0][NUM_ENGINES-1:0] far_valid;
  logic [POCKETS-1:0][DESC_BITS-1:0] far_data;

  assign desc_valid = {desc1_valid, desc0_valid};
  assign desc_data = {desc1_data, desc0_data};
  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];

  for (genvar port = 0; port < POCKETS; port++) begin : port_path
    localparam logic [NUM_ENGINES-1:0] FAR_ENGINES = pocket_engines(1 - port);
    logic far_clk;

    rxe_dispatch #(
      .NUM_ENGINES(NUM_ENGINES),
      .PORT(1'(port))
    ) dispatch (
      .clk(clk_core),
      .reset(pocket_reset[port]),
      .port_reset(core_port_reset),
      .scan_en(scan_en),
      .desc_valid(desc_valid[port]),
      .desc_ready(desc_ready[port]),
      .desc_data(desc_data[port]),
      .engine_valid(dispatch_valid[port]),
      .engine_data(dispatch_data[port]),
      .engine_credit(dispatch_credit[port]),
      .event_valid(bad_event_valid[port]),
      .event_data(bad_event_data[port]),
      .event_pop(bad_event_pop[port]),
      .bad_engine_count(bad_engine_count[port])
    );

    // far end of the spine, in the other pocket
    rxe_clock_gate far_gate (
      .clk(clk_core),
      .enable((dispatch_valid[port] & FAR_ENGINES) != '0),
      .test_enable(scan_en),
      .gated_clk(far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_data[port] <= dispatch_data[port];
    end

    always_ff @(posedge clk_core) begin
      if (pocket_reset[1 - port]) begin
        far_valid[port] <= '0;
      end else begin
        far_valid[port] <= dispatch_valid[port] & FAR_ENGINES;
      end
    end
  end

  // engines and their buffers
  logic [NUM_ENGINES-1:0][POCKETS-1:0] engine_desc_valid;
  logic [NUM_ENGINES-1:0][POCKETS-1:0][DESC_BITS-1:0] engine_desc_data;
  logic [NUM_ENGINES-1:0][POCKETS-1:0] engine_desc_credit;
  logic [NUM_ENGINES-1:0] engine_cmd_valid;
  logic [NUM_ENGINES-1:0][CMD_BITS-1:0] engine_cmd_data;
  logic [NUM_ENGINES-1:0] engine_cmd_credit;
  logic [NUM_ENGINES-1:0] engine_evt_valid;
  logic [NUM_ENGINES-1:0][EVT_BITS-1:0] engine_evt_data;
  logic [NUM_ENGINES-1:0] engine_evt_credit;
  logic [NUM_ENGINES-1:0] command_valid;
  logic [NUM_ENGINES-1:0][CMD_BITS-1:0] command_data;
  logic [NUM_ENGINES-1:0] command_pop;
  logic [NUM_ENGINES-1:0] event_valid;
  logic [NUM_ENGINES-1:0][EVT_BITS-1:0] event_data;
  logic [NUM_ENGINES-1:0] event_pop;
  logic [NUM_ENGINES:0] link_valid;
  logic [NUM_ENGINES:0] link_first;
  logic [NUM_ENGINES:0] link_last;
  logic [NUM_ENGINES:0][RING_BITS-1:0] link_data;
  logic [NUM_ENGINES:0][SCAN_CHAINS-1:0] scan_link;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : engine_slot
    localparam int POCKET = pocket_of(engine);
    localparam int POSITION = ring_position(engine);

    for (genvar port = 0; port < POCKETS; port++) begin : port_link
      if (port == POCKET) begin : near
        assign engine_desc_valid[engine][port] = dispatch_valid[port][engine];
        assign engine_desc_data[engine][port] = dispatch_data[port];
        assign dispatch_credit[port][engine] = engine_desc_credit[engine][port];
      end else begin : far
        logic credit_far;
        logic credit_near;

        // credits cross the spine with a register at each end
        always_ff @(posedge clk_core) begin
          if (pocket_reset[POCKET]) begin
            credit_far <= 1'b0;
          end else begin
            credit_far <= engine_desc_credit[engine][port];
          end
        end

        always_ff @(posedge clk_core) begin
          if (pocket_reset[port]) begin
            credit_near <= 1'b0;
          end else begin
            credit_near <= credit_far;
          end
        end

        assign engine_desc_valid[engine][port] = far_valid[port][engine];
        assign engine_desc_data[engine][port] = far_data[port];
        assign dispatch_credit[port][engine] = credit_near;
      end
    end

    rxe_engine engine_core (
      .clk_core(clk_core),
      .clk_ring(clk_ring),
      .core_reset(core_reset[POCKETS + engine]),
      .ring_reset(ring_reset[1 + engine]),
      .engine_id(ENGINE_BITS'(engine)),
      .desc0_valid(engine_desc_valid[engine][0]),
      .desc0_data(engine_desc_data[engine][0]),
      .desc0_credit(engine_desc_credit[engine][0]),
      .desc1_valid(engine_desc_valid[engine][1]),
      .desc1_data(engine_desc_data[engine][1]),
      .desc1_credit(engine_desc_credit[engine][1]),
      .cmd_valid(engine_cmd_valid[engine]),
      .cmd_data(engine_cmd_data[engine]),
      .cmd_credit(engine_cmd_credit[engine]),
      .evt_valid(engine_evt_valid[engine]),
      .evt_data(engine_evt_data[engine]),
      .evt_credit(engine_evt_credit[engine]),
      .ring_in_valid(link_valid[POSITION]),
      .ring_in_first(link_first[POSITION]),
      .ring_in_last(link_last[POSITION]),
      .ring_in_data(link_data[POSITION]),
      .ring_out_valid(link_valid[POSITION + 1]),
      .ring_out_first(link_first[POSITION + 1]),
      .ring_out_last(link_last[POSITION + 1]),
      .ring_out_data(link_data[POSITION + 1]),
      .scan_en(scan_en),
      .scan_in(scan_link[POSITION]),
      .scan_out(scan_link[POSITION + 1])
    );

    rxe_credit_buffer #(
      .WIDTH(CMD_BITS),
      .DEPTH(CMD_CREDITS)
    ) command_buffer (
      .clk(clk_core),
      .reset(pocket_reset[POCKET]),
      .scan_en(scan_en),
      .in_valid(engine_cmd_valid[engine]),
      .in_data(engine_cmd_data[engine]),
      .out_valid(command_valid[engine]),
      .out_data(command_data[engine]),
      .out_pop(command_pop[engine]),
      .credit(engine_cmd_credit[engine])
    );

    rxe_credit_buffer #(
      .WIDTH(EVT_BITS),
      .DEPTH(EVT_CREDITS)
    ) event_buffer (
      .clk(clk_core),
      .reset(pocket_reset[POCKET]),
      .scan_en(scan_en),
      .in_valid(engine_evt_valid[engine]),
      .in_data(engine_evt_data[engine]),
      .out_valid(event_valid[engine]),
      .out_data(event_data[engine]),
      .out_pop(event_pop[engine]),
      .credit(engine_evt_credit[engine])
    );
  end

  // command merge and ports
  logic [POCKETS-1:0] merged_valid;
  logic [POCKETS-1:0][CMD_BITS-1:0] merged_data;
  logic [POCKETS-1:0] merged_ready;

  rxe_merge #(
    .SOURCES(GROUP_A),
    .WIDTH(CMD_BITS)
  ) command_merge_a (
    .clk(clk_core),
    .reset(pocket_reset[0]),
    .scan_en(scan_en),
    .source_valid(command_valid[GROUP_A-1:0]),
    .source_data(command_data[GROUP_A-1:0]),
    .source_pop(command_pop[GROUP_A-1:0]),
    .load_enable(1'b1),
    .out_valid(merged_valid[0]),
    .out_data(merged_data[0]),
    .out_ready(merged_ready[0])
  );

  rxe_merge #(
    .SOURCES(GROUP_B),
    .WIDTH(CMD_BITS)
  ) command_merge_b (
    .clk(clk_core),
    .reset(pocket_reset[1]),
    .scan_en(scan_en),
    .source_valid(command_valid[NUM_ENGINES-1:GROUP_A]),
    .source_data(command_data[NUM_ENGINES-1:GROUP_A]),
    .source_pop(command_pop[NUM_ENGINES-1:GROUP_A]),
    .load_enable(1'b1),
    .out_valid(merged_valid[1]),
    .out_data(merged_data[1]),
    .out_ready(merged_ready[1])
  );

  rxe_output_port #(
    .WIDTH(CMD_BITS)
  ) command_port_a (
    .clk(clk_core),
    .reset(pocket_reset[0]),
    .port_reset(core_port_reset),
    .scan_en(scan_en),
    .in_valid(merged_valid[0]),
    .in_data(merged_data[0]),
    .in_ready(merged_ready[0]),
    .pin_valid(cmd0_valid),
    .pin_data(cmd0_data),
    .pin_ready(cmd0_ready)
  );

  rxe_output_port #(
    .WIDTH(CMD_BITS)
  ) command_port_b (
    .clk(clk_core),
    .reset(pocket_reset[1]),
    .port_reset(core_port_reset),
    .scan_en(scan_en),
    .in_valid(merged_valid[1]),
    .in_data(merged_data[1]),
    .in_ready(merged_ready[1]),
    .pin_valid(cmd1_valid),
    .pin_data(cmd1_data),
    .pin_ready(cmd1_ready)
  );

  // event merge of each pocket
  logic [POCKETS-1:0] pocket_event_valid;
  logic [POCKETS-1:0][EVT_BITS-1:0] pocket_event_data;
  logic pocket_event_pop;
  logic spine_credit_ok;

  rxe_merge #(
    .SOURCES(GROUP_A + 1),
    .WIDTH(EVT_BITS)
  ) event_merge_a (
    .clk(clk_core),
    .reset(pocket_reset[0]),
    .scan_en(scan_en),
    .source_valid({bad_event_valid[0], event_valid[GROUP_A-1:0]}),
    .source_data({bad_event_data[0], event_data[GROUP_A-1:0]}),
    .source_pop({bad_event_pop[0], event_pop[GROUP_A-1:0]}),
    .load_enable(1'b1),
    .out_valid(pocket_event_valid[0]),
    .out_data(pocket_event_data[0]),
    .out_ready(pocket_event_pop)
  );

  // pocket B sends a word only when it holds a credit for the spine buffer
  rxe_merge #(
    .SOURCES(GROUP_B + 1),
    .WIDTH(EVT_BITS)
  ) event_merge_b (
    .clk(clk_core),
    .reset(pocket_reset[1]),
    .scan_en(scan_en),
    .source_valid({bad_event_valid[1], event_valid[NUM_ENGINES-1:GROUP_A]}),
    .source_data({bad_event_data[1], event_data[NUM_ENGINES-1:GROUP_A]}),
    .source_pop({bad_event_pop[1], event_pop[NUM_ENGINES-1:GROUP_A]}),
    .load_enable(spine_credit_ok),
    .out_valid(pocket_event_valid[1]),
    .out_data(pocket_event_data[1]),
    .out_ready(1'b1)
  );

  // events along the spine
  logic spine_event_valid;
  logic [EVT_BITS-1:0] spine_event_data;
  logic spine_event_pop;
  logic spine_credit_near;
  logic spine_credit_far;
  logic spine_send;
  logic [SPINE_CREDIT_BITS-1:0] spine_credits;

  rxe_credit_buffer #(
    .WIDTH(EVT_BITS),
    .DEPTH(SPINE_EVENTS)
  ) spine_event_buffer (
    .clk(clk_core),
    .reset(pocket_reset[0]),
    .scan_en(scan_en),
    .in_valid(pocket_event_valid[1]),
    .in_data(pocket_event_data[1]),
    .out_valid(spine_event_valid),
    .out_data(spine_event_data),
    .out_pop(spine_event_pop),
    .credit(spine_credit_near)
  );

  assign spine_send = {bad_event_pop[1], event_pop[NUM_ENGINES-1:GROUP_A]} != '0;
  assign spine_credit_ok = spine_credits != '0 || spine_credit_far;

  always_ff @(posedge clk_core) begin
    if (pocket_reset[1]) begin
      spine_credit_far <= 1'b0;
      spine_credits <= SPINE_CREDIT_BITS'(SPINE_EVENTS);
    end else begin
      spine_credit_far <= spine_credit_near;
      spine_credits <= spine_credits + SPINE_CREDIT_BITS'(spine_credit_far) - SPINE_CREDIT_BITS'(spine_send);
    end
  end

  // final event merge and port
  logic event_merged_valid;
  logic [EVT_BITS-1:0] event_merged_data;
  logic event_merged_ready;

  rxe_merge #(
    .SOURCES(POCKETS),
    .WIDTH(EVT_BITS)
  ) event_merge (
    .clk(clk_core),
    .reset(pocket_reset[0]),
    .scan_en(scan_en),
    .source_valid({spine_event_valid, pocket_event_valid[0]}),
    .source_data({spine_event_data, pocket_event_data[0]}),
    .source_pop({spine_event_pop, pocket_event_pop}),
    .load_enable(1'b1),
    .out_valid(event_merged_valid),
    .out_data(event_merged_data),
    .out_ready(event_merged_ready)
  );

  rxe_output_port #(
    .WIDTH(EVT_BITS)
  ) event_port (
    .clk(clk_core),
    .reset(pocket_reset[0]),
    .port_reset(core_port_reset),
    .scan_en(scan_en),
    .in_valid(event_merged_valid),
    .in_data(event_merged_data),
    .in_ready(event_merged_ready),
    .pin_valid(evt_valid),
    .pin_data(evt_data),
    .pin_ready(evt_ready)
  );

  // ring port registers
  logic entry_valid;
  logic entry_first;
  logic entry_last;
  logic [RING_BITS-1:0] entry_data;

  always_ff @(posedge clk_ring) begin
    entry_data <= ring_in_data;
    ring_out_data <= link_data[NUM_ENGINES];
    if (ring_port_reset) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_last <= 1'b0;
    end else begin
      entry_valid <= ring_in_valid;
      entry_first <= ring_in_first;
      entry_last <= ring_in_last;
      ring_out_valid <= link_valid[NUM_ENGINES];
      ring_out_first <= link_first[NUM_ENGINES];
      ring_out_last <= link_last[NUM_ENGINES];
    end
  end

  // top ring node and its core-side registers
  logic top_core_ready;
  logic top_req_valid;
  ring_request_t top_req;
  logic top_req_done;
  logic [RING_BITS-1:0] top_rdata;
  logic [31:0] bad_engine_count_b;
  logic top_rdata_clk;

  rxe_ring_node #(
    .TOP_NODE(1'b1)
  ) top_node (
    .clk_ring(clk_ring),
    .ring_reset(top_ring_reset),
    .clk_core(clk_core),
    .core_reset(pocket_reset[0]),
    .node_id(4'd0),
    .id_extra(4'(NUM_ENGINES)),
    .ring_in_valid(entry_valid),
    .ring_in_first(entry_first),
    .ring_in_last(entry_last),
    .ring_in_data(entry_data),
    .ring_out_valid(link_valid[0]),
    .ring_out_first(link_first[0]),
    .ring_out_last(link_last[0]),
    .ring_out_data(link_data[0]),
    .core_ready(top_core_ready),
    .req_valid(top_req_valid),
    .req(top_req),
    .req_done(top_req_done),
    .req_rdata({{(CCB_BITS - RING_BITS){1'b0}}, top_rdata}),
    .scan_en(scan_en)
  );

  // the count of port 1 is sampled across the spine
  always_ff @(posedge clk_core) begin
    bad_engine_count_b <= bad_engine_count[1];
  end

  always_ff @(posedge clk_core) begin
    if (pocket_reset[0]) begin
      top_core_ready <= 1'b0;
      top_req_done <= 1'b0;
    end else begin
      top_core_ready <= 1'b1;
      top_req_done <= top_req_valid & ~top_req_done;
    end
  end

  rxe_clock_gate top_rdata_gate (
    .clk(clk_core),
    .enable(top_req_valid & ~top_req_done),
    .test_enable(scan_en),
    .gated_clk(top_rdata_clk)
  );

  // read-only counters, the rest reads 0
  always_ff @(posedge top_rdata_clk) begin
    case (top_req.address)
      REG_BAD_ENGINE_COUNT0: top_rdata <= bad_engine_count[0];
      REG_BAD_ENGINE_COUNT1: top_rdata <= bad_engine_count_b;
      default: top_rdata <= '0;
    endcase
  end

  // scan chains in ring order
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[NUM_ENGINES];

endmodule
