`timescale 1ns/1ps

module six_engines_tb;

  import rxe_pkg::*;
  import rxe_model_pkg::*;
  import rxe_stimulus_pkg::*;
  import rxe_tb_pkg::*;
  import rxe_scoreboard_pkg::*;
  import rxe_test_pkg::*;

  // sets the exit status, which $finish cannot
  import "DPI-C" function void exit(int status);

  localparam int PRESENT = 6;
  localparam int RING_TRIES = 200;

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic desc_valid [2];
  logic desc_ready [2];
  logic [DESC_BITS-1:0] desc_data [2];
  logic cmd0_valid;
  logic cmd0_ready;
  logic [CMD_BITS-1:0] cmd0_data;
  logic cmd1_valid;
  logic cmd1_ready;
  logic [CMD_BITS-1:0] cmd1_data;
  logic evt_valid;
  logic evt_ready;
  logic [EVT_BITS-1:0] evt_data;
  logic ring_in_valid;
  logic ring_in_first;
  logic ring_in_last;
  logic [RING_BITS-1:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic ring_out_last;
  logic [RING_BITS-1:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  // descriptors queued, and those dropped
  typedef struct packed {
    desc_item_t item;
    logic bad;
  } entry_t;

  typedef struct packed {
    desc_t first;
    logic port;
  } dropped_t;

  entry_t entry_queue [2][$];
  bit driver_busy [2];
  dropped_t dropped [TAGS];
  bit dropped_open [TAGS];
  int unsigned bad_sent [2];
  int unsigned bad_events;
  bit stop_traffic;

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(1.3);
    forever #4.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_reset_cycles <= rst_core_n ? 0 : core_reset_cycles + 1;
    scoreboard::settle_tick();
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_cycles <= rst_ring_n ? 0 : ring_reset_cycles + 1;
  end

  always @(rst_core_n) begin
    core_reset_active = !rst_core_n;
    if (rst_core_n)
      scoreboard::flush();
  end

  // design
  rxe_top #(
    .NUM_ENGINES(PRESENT)
  ) dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .desc0_valid(desc_valid[0]),
    .desc0_ready(desc_ready[0]),
    .desc0_data(desc_data[0]),
    .desc1_valid(desc_valid[1]),
    .desc1_ready(desc_ready[1]),
    .desc1_data(desc_data[1]),
    .cmd0_valid(cmd0_valid),
    .cmd0_ready(cmd0_ready),
    .cmd0_data(cmd0_data),
    .cmd1_valid(cmd1_valid),
    .cmd1_ready(cmd1_ready),
    .cmd1_data(cmd1_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // descriptor drivers
  for (genvar port = 0; port < 2; port++) begin : driver
    entry_t entry;
    bit second;
    int ext_wait;
    longint unsigned first_cycle;
    logic next_valid;
    logic [DESC_BITS-1:0] next_data;

    initial begin
      desc_valid[port] = 1'b0;
      desc_data[port] = '0;
      next_valid = 1'b0;
      next_data = '0;
      second = 1'b0;
      ext_wait = 0;
      driver_busy[port] = 1'b0;
      forever begin
        @(posedge clk_core);
        next_valid = desc_valid[port];
        next_data = desc_data[port];

        if (desc_valid[port] && desc_ready[port]) begin
          if (!second)
            first_cycle = core_cycle;
          if (!second && has_ext(entry.item.first)) begin
            second = 1'b1;
            ext_wait = int'(entry.item.ext_gap);
            next_valid = ext_wait == 0;
            next_data = entry.item.ext;
          end else begin
            second = 1'b0;
            driver_busy[port] = 1'b0;
            next_valid = 1'b0;
            if (entry.bad) begin
              dropped[entry.item.first.tag] = '{first: entry.item.first, port: 1'(port)};
              dropped_open[entry.item.first.tag] = 1'b1;
              bad_sent[port]++;
            end else begin
              scoreboard::descriptor_sent(port, entry.item.first, entry.item.ext, first_cycle);
            end
            desc_accepted[port]++;
          end
        end else if (driver_busy[port] && second && !desc_valid[port]) begin
          if (ext_wait > 0)
            ext_wait--;
          next_valid = ext_wait == 0;
        end

        if (!driver_busy[port] && entry_queue[port].size() > 0) begin
          entry = entry_queue[port].pop_front();
          driver_busy[port] = 1'b1;
          next_valid = 1'b1;
          next_data = entry.item.first;
        end

        @(negedge clk_core);
        desc_valid[port] = next_valid;
        desc_data[port] = next_data;
      end
    end
  end

  // commands
  rxe_output_monitor u_cmd0 (
    .clk(clk_core),
    .stream(2'(STREAM_CMD0)),
    .valid(cmd0_valid),
    .data(cmd0_data),
    .ready(cmd0_ready)
  );

  rxe_output_monitor u_cmd1 (
    .clk(clk_core),
    .stream(2'(STREAM_CMD1)),
    .valid(cmd1_valid),
    .data(cmd1_data),
    .ready(cmd1_ready)
  );

  // events, BAD_ENGINE checked here
  initial begin
    evt_ready = 1'b0;
    bad_events = 0;
    forever begin
      evt_t word;
      int tag;
      logic [30:0] info;
      @(posedge clk_core);
      word = evt_t'(evt_data);
      if (evt_valid && evt_ready) begin
        last_output_cycle = core_cycle;
        if (word.code == EVT_BAD_ENGINE) begin
          tag = int'(word.tag);
          check_count++;
          bad_events++;
          if (!dropped_open[tag]) begin
            fail($sformatf("BAD_ENGINE event with no dropped descriptor: %s", evt_text(word)));
          end else begin
            info = '0;
            info[0] = dropped[tag].port;
            if (word.engine != dropped[tag].first.engine || word.slot != dropped[tag].first.slot || word.info != info)
              fail($sformatf("BAD_ENGINE event %s for %s from port %0d", evt_text(word), desc_text(dropped[tag].first),
                             dropped[tag].port));
            dropped_open[tag] = 1'b0;
            tag_busy[tag] = 1'b0;
          end
        end else begin
          scoreboard::observe(KIND_EVT, STREAM_EVT, {96'd0, evt_data});
        end
      end
      @(negedge clk_core);
      evt_ready = ready_policy[STREAM_EVT] == READY_ALWAYS;
    end
  end

  rxe_ring_bfm u_ring (
    .clk(clk_ring),
    .reset_n(rst_ring_n),
    .in_valid(ring_in_valid),
    .in_first(ring_in_first),
    .in_last(ring_in_last),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_first(ring_out_first),
    .out_last(ring_out_last),
    .out_data(ring_out_data)
  );

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic void send(int port, desc_item_t item, bit bad);
    entry_queue[port].push_back('{item: item, bad: bad});
  endfunction

  // ring requests
  task automatic ring_call(logic [3:0] node, logic [2:0] op, logic [19:0] address, logic [31:0] value,
                           output ring_result_t result);
    logic [13:0][31:0] payload;
    int id;
    longint unsigned start;
    payload = '0;
    payload[0] = value;
    id = stimulus::ring_post(node, op, address, payload, op == RING_REG_WRITE || op == RING_REG_READ ? 1 : 6, 0,
                             1'b0);
    start = ring_cycle;
    while (!ring_results.exists(id)) begin
      if (ring_cycle - start > 400) begin
        fail($sformatf("ring packet to node %0d never came back", node));
        result.lost = 1'b1;
        result.status = RING_STATUS_OPEN;
        return;
      end
      @(posedge clk_ring);
    end
    result = ring_results[id];
    ring_results.delete(id);
  endtask

  // core-side register read
  task automatic reg_read(int node, logic [19:0] address, output logic [1:0] status, output logic [31:0] data);
    ring_result_t result;
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      ring_call(4'(node), RING_REG_READ, address, '0, result);
      status = result.status;
      data = result.words[1];
      if (status != RING_STATUS_RETRY)
        return;
    end
  endtask

  task automatic reg_expect(int node, logic [19:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [1:0] status;
    logic [31:0] data;
    reg_read(node, address, status, data);
    check_count++;
    if (status != RING_STATUS_DONE)
      fail($sformatf("read of node %0d register %h answered %0d", node, address, status));
    else if ((data & mask) != expected)
      fail($sformatf("node %0d register %h reads %h, expected %h", node, address, data, expected));
  endtask

  // a read that fetches, and its repeat
  task automatic read_pair(int node, logic [19:0] address, logic [31:0] expected, string where);
    ring_result_t result;
    ring_call(4'(node), RING_REG_READ, address, '0, result);
    check_count++;
    if (result.status != RING_STATUS_RETRY)
      fail($sformatf("%s: read of node %0d register %h answered %0d with %h, expected retry", where, node, address,
                     result.status, result.words[1]));
    repeat (20) @(posedge clk_ring);
    ring_call(4'(node), RING_REG_READ, address, '0, result);
    check_count++;
    if (result.status != RING_STATUS_DONE || result.words[1] != expected)
      fail($sformatf("%s: repeated read of node %0d register %h answered %0d with %h, expected done with %h", where,
                     node, address, result.status, result.words[1], expected));
  endtask

  task automatic install(int connection, ccb_t ccb);
    ring_result_t result;
    int id;
    longint unsigned start;
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      scoreboard::ring_begin(connection, OP_INSTALL, ccb, 1'b0, 1'b0, '0);
      id = stimulus::ring_post(4'(1 + engine_of(connection)), RING_CCB_INSTALL, 20'(slot_of(connection)),
                               stimulus::ccb_payload(ccb), 6, 0, 1'b0);
      start = ring_cycle;
      while (!ring_results.exists(id) && ring_cycle - start < 400)
        @(posedge clk_ring);
      if (!ring_results.exists(id)) begin
        fail($sformatf("install on %s never came back", scoreboard::connection_text(connection)));
        return;
      end
      result = ring_results[id];
      ring_results.delete(id);
      scoreboard::ring_answered(connection, result.status, '0);
      if (result.status == RING_STATUS_DONE)
        break;
      if (result.status != RING_STATUS_RETRY) begin
        fail($sformatf("install on %s answered %0d", scoreboard::connection_text(connection), result.status));
        return;
      end
    end
    start = core_cycle;
    while (!scoreboard::ring_idle(connection) && core_cycle - start < 2000)
      cycles(1);
  endtask

  // wait for every output
  task automatic settle(string where, bit events_may_be_lost);
    longint unsigned start;
    start = core_cycle;
    while (entry_queue[0].size() > 0 || entry_queue[1].size() > 0 || driver_busy[0] || driver_busy[1]) begin
      if (core_cycle - start > 20000) begin
        fail($sformatf("%s: descriptors still queued", where));
        break;
      end
      cycles(1);
    end
    start = core_cycle;
    while (!scoreboard::all_quiet() && core_cycle - start < 20000)
      cycles(1);
    cycles(200);
    scoreboard::drain(where);
    for (int tag = 0; tag < TAGS; tag++)
      if (dropped_open[tag]) begin
        if (!events_may_be_lost)
          fail($sformatf("%s: no BAD_ENGINE event for %s from port %0d", where, desc_text(dropped[tag].first),
                         dropped[tag].port));
        dropped_open[tag] = 1'b0;
        tag_busy[tag] = 1'b0;
      end
  endtask

  // descriptor for engine 6 or 7
  function automatic desc_item_t bad_descriptor(int shape);
    desc_item_t item;
    option_list_t options;
    int connection;
    connection = connection_id(PRESENT + random_below(2), random_below(1024));
    options = '0;
    if (shape % 2 == 1)
      options = md5_timestamp_options({4{random32()}}, random32(), random32());
    item = stimulus::segment(connection, random32(), random32(), 16'(random32()), 8'(random32()),
                             16'(random_range(0, 1460)), options, 0);
    item.ext_gap = 4'(shape % 2 == 1 ? random_range(0, 3) : 0);
    return item;
  endfunction

  function automatic int good_connection(int port);
    return connection_id(random_below(PRESENT), 16 * port + random_below(4));
  endfunction

  // traffic on both ports
  longint unsigned feed_until = 0;
  int feed_bad_percent = 0;

  for (genvar port = 0; port < 2; port++) begin : feeder
    initial forever begin
      int connection;
      @(posedge clk_core);
      while (core_cycle < feed_until && entry_queue[port].size() < 3) begin
        if (random_percent(feed_bad_percent)) begin
          send(port, bad_descriptor(random_below(4)), 1'b1);
        end else begin
          connection = good_connection(port);
          if (scoreboard::pending[connection][port].size() >= DEPTH - 8)
            break;
          send(port, stimulus::traffic_segment(connection, 1'b0), 1'b0);
        end
      end
    end
  end

  task automatic traffic(int length, int bad_percent);
    feed_bad_percent = bad_percent;
    feed_until = core_cycle + longint'(length);
    while (core_cycle < feed_until)
      cycles(1);
  endtask

  initial begin
    longint unsigned start;
    int unsigned events_before;
    int unsigned sent_before [2];
    ring_result_t result;

    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    random_seed(6);
    scoreboard::initialize();
    for (int tag = 0; tag < TAGS; tag++)
      dropped_open[tag] = 1'b0;
    bad_sent = '{0, 0};
    for (int stream = 0; stream < 3; stream++) begin
      ready_policy[stream] = READY_ALWAYS;
      ready_percent[stream] = 100;
    end
    #(60.0);
    rst_ring_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    cycles(4);

    // six engine nodes on the ring
    for (int engine = 0; engine < PRESENT; engine++)
      for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
        ring_call(4'(1 + engine), RING_REG_READ, REG_STATUS, '0, result);
        if (result.status == RING_STATUS_DONE && result.words[1][0])
          break;
        if (attempt == RING_TRIES - 1)
          fail($sformatf("engine %0d never reported core ready", engine));
      end
    ring_call(4'd0, RING_REG_READ, REG_ID, '0, result);
    check_count++;
    if (result.status != RING_STATUS_DONE || result.words[1][7:0] != 8'h60)
      fail($sformatf("top ID answered %0d with %h, expected 60 in bits 7 to 0", result.status, result.words[1]));
    for (int node = 1; node <= 8; node++) begin
      ring_call(4'(node), RING_REG_READ, REG_ID, '0, result);
      check_count++;
      if (node <= PRESENT && (result.status != RING_STATUS_DONE || result.words[1][3:0] != 4'(node)))
        fail($sformatf("ID of node %0d answered %0d with %h", node, result.status, result.words[1]));
      if (node > PRESENT && result.status != RING_STATUS_OPEN)
        fail($sformatf("request to absent node %0d answered %0d", node, result.status));
    end
    reg_expect(0, REG_BAD_ENGINE_COUNT0, 32'hffff_ffff, 32'd0);
    reg_expect(0, REG_BAD_ENGINE_COUNT1, 32'hffff_ffff, 32'd0);

    // connections
    for (int port = 0; port < 2; port++)
      for (int engine = 0; engine < PRESENT; engine++) begin
        int connection;
        ccb_t ccb;
        connection = connection_id(engine, 40 + port);
        ccb = stimulus::random_established();
        ccb.low.ts_ok = 1'b1;
        stimulus::peer_from_ccb(connection, ccb);
        install(connection, ccb);
      end
    for (int port = 0; port < 2; port++)
      for (int engine = 0; engine < PRESENT; engine++)
        for (int k = 0; k < 4; k++) begin
          int connection;
          ccb_t ccb;
          connection = connection_id(engine, 16 * port + k);
          ccb = stimulus::random_established();
          stimulus::peer_from_ccb(connection, ccb);
          install(connection, ccb);
        end

    // dropped in mid-traffic
    traffic(3000, 6);
    settle("dropped in mid-traffic", 1'b0);
    note($sformatf("mid-traffic: %0d and %0d descriptors dropped on ports 0 and 1, %0d good descriptors",
                   bad_sent[0], bad_sent[1], desc_accepted[0] + desc_accepted[1] - 64'(bad_sent[0]) - 64'(bad_sent[1])));
    check_count++;
    if (bad_sent[0] == 0 || bad_sent[1] == 0)
      fail("a port sent no descriptor for an absent engine");
    check_count++;
    if (bad_events != bad_sent[0] + bad_sent[1])
      fail($sformatf("%0d BAD_ENGINE events for %0d dropped descriptors", bad_events, bad_sent[0] + bad_sent[1]));
    reg_expect(0, REG_BAD_ENGINE_COUNT0, 32'hffff_ffff, bad_sent[0]);
    reg_expect(0, REG_BAD_ENGINE_COUNT1, 32'hffff_ffff, bad_sent[1]);

    // the done answer takes the top's snapshot with it, so the same read after more drops fetches again
    for (int port = 0; port < 2; port++) begin
      logic [19:0] address;
      address = port == 0 ? REG_BAD_ENGINE_COUNT0 : REG_BAD_ENGINE_COUNT1;
      read_pair(0, address, bad_sent[port], "before the drops");
      for (int i = 0; i < 3; i++)
        send(port, bad_descriptor(i), 1'b1);
      settle("drops between two reads", 1'b0);
      repeat (50) @(posedge clk_ring);
      read_pair(0, address, bad_sent[port], "after the drops");
    end

    // dropped two beats behind two beats that wait in the window, their timestamp in the extension beat
    for (int port = 0; port < 2; port++)
      for (int engine = port; engine < PRESENT; engine += 2) begin
        int connection;
        desc_item_t item;
        connection = connection_id(engine, 40 + port);
        for (int i = 0; i < 6; i++)
          send(port, stimulus::data_segment(connection, 0), 1'b0);
        stimulus::peers[connection].tsval = stimulus::peers[connection].tsval + 32'd1;
        item = stimulus::segment(connection, stimulus::peers[connection].seq, stimulus::peers[connection].ack,
                                 16'd1000, TCP_ACK | TCP_PSH, 16'd64,
                                 md5_timestamp_options({4{random32()}}, stimulus::peers[connection].tsval, random32()),
                                 0);
        stimulus::peers[connection].seq = stimulus::peers[connection].seq + 32'd64;
        send(port, item, 1'b0);
        send(port, bad_descriptor(1), 1'b1);
        send(port, stimulus::data_segment(connection, 0), 1'b0);
      end
    settle("dropped behind a waiting descriptor", 1'b0);
    reg_expect(0, REG_BAD_ENGINE_COUNT0, 32'hffff_ffff, bad_sent[0]);
    reg_expect(0, REG_BAD_ENGINE_COUNT1, 32'hffff_ffff, bad_sent[1]);

    // events held. Dropped descriptors keep flowing, and the counts still grow.
    ready_policy[STREAM_EVT] = READY_LOW;
    events_before = bad_events;
    sent_before = bad_sent;
    for (int i = 0; i < 40; i++) begin
      send(i % 2, bad_descriptor(i / 2), 1'b1);
      if (i % 8 < 2)
        send(i % 2, stimulus::data_segment(good_connection(i % 2), 0), 1'b0);
    end
    start = core_cycle;
    while (entry_queue[0].size() > 0 || entry_queue[1].size() > 0 || driver_busy[0] || driver_busy[1]) begin
      if (core_cycle - start > 400) begin
        fail("descriptors for absent engines stalled their ports while events were held");
        break;
      end
      cycles(1);
    end
    check_count++;
    cycles(100);
    ready_policy[STREAM_EVT] = READY_ALWAYS;
    settle("dropped with events held", 1'b1);
    note($sformatf("events held: %0d of %0d BAD_ENGINE events came", bad_events - events_before,
                   bad_sent[0] + bad_sent[1] - sent_before[0] - sent_before[1]));
    check_count++;
    if (bad_events - events_before > bad_sent[0] + bad_sent[1] - sent_before[0] - sent_before[1])
      fail("more BAD_ENGINE events than dropped descriptors");
    reg_expect(0, REG_BAD_ENGINE_COUNT0, 32'hffff_ffff, bad_sent[0]);
    reg_expect(0, REG_BAD_ENGINE_COUNT1, 32'hffff_ffff, bad_sent[1]);

    // good traffic after the drops
    traffic(600, 0);
    settle("after the drops", 1'b0);

    $display("checks %0d, descriptors %0d, %s", check_count, desc_accepted[0] + desc_accepted[1],
             scoreboard::summary());
    $display("%0d passed, %0d failed", check_count > error_count ? check_count - error_count : 0, error_count);
    exit(error_count == 0 ? 0 : 1);
  end

  // watchdog
  initial begin
    #(200_000.0);
    fail("watchdog after 200 us");
    $display("%0d passed, %0d failed", check_count > error_count ? check_count - error_count : 0, error_count);
    exit(1);
  end

endmodule
