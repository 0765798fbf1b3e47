  // both ports saturated over every engine, ring traffic alongside
  task automatic test_workload(bit acks_only);
    longint unsigned stop_cycle;
    install_traffic(2);
    background_stop = 1'b0;
    stop_cycle = core_cycle + 3600;
    fork
      feed(0, stop_cycle, acks_only);
      feed(1, stop_cycle, acks_only);
      measure(acks_only ? "ack_throughput_mseg_s" : "throughput_mseg_s", 300, 3000);
      background_ring();
      begin
        while (core_cycle < stop_cycle)
          cycles(1);
        background_stop = 1'b1;
      end
    join
    note($sformatf("ring retries during traffic: %0d", ring_retries));
  endtask

  // one connection back to back, at every spacing, and on both ports at once
  task automatic test_forwarding();
    install_t list [$];
    int single;
    int other;
    int pair;
    int stream;
    int run;
    int retries;
    int total;
    ccb_t ccb;
    single = connection_id(2, 5);
    other = connection_id(5, 9);
    pair = connection_id(6, 10);
    stream = connection_id(1, 3);
    for (int i = 0; i < 4; i++) begin
      int connection;
      connection = i == 0 ? single : i == 1 ? other : i == 2 ? pair : stream;
      ccb = stimulus::random_established();
      ccb.high.snd_nxt = ccb.high.snd_una + 32'd100000;
      ccb.low.ts_ok = i == 0;
      stimulus::peer_from_ccb(connection, ccb);
      list.push_back('{connection: 13'(connection), ccb: ccb});
    end
    install_batch(list, retries);

    // same connection at spacings 0 to 8, another engine busy on the other port
    for (int gap = 0; gap <= 8; gap++)
      for (int i = 0; i < 6; i++) begin
        send(0, stimulus::data_segment(single, i == 0 ? 12 : gap));
        send(1, stimulus::data_segment(other, random_range(0, 2)));
      end
    settle("forwarding runs");

    // a fin inside a back-to-back run
    send(0, stimulus::data_segment(single, 0));
    push(0, single, stimulus::peers[single].seq, stimulus::peers[single].ack, 16'd100, TCP_ACK | TCP_FIN, 16'd40);
    push(0, single, stimulus::peers[single].seq + 32'd41, stimulus::peers[single].ack, 16'd100, TCP_ACK, 16'd10);
    push(0, single, stimulus::peers[single].seq + 32'd41, stimulus::peers[single].ack, 16'd100, TCP_ACK, 16'd0);
    settle("fin in a run");

    // two contiguous segments of one connection, one on each port
    for (int i = 0; i < 16; i++) begin
      int first_length;
      int second_length;
      ccb = scoreboard::current_ccb(pair);
      first_length = random_range(1, 1000);
      second_length = random_range(1, 1000);
      send(0, stimulus::segment(pair, ccb.high.rcv_nxt, ccb.high.snd_una, 16'(random32()), TCP_ACK, 16'(first_length),
                                no_options, random_range(0, 3)));
      send(1, stimulus::segment(pair, ccb.high.rcv_nxt + 32'(first_length), ccb.high.snd_una, 16'(random32()),
                                TCP_ACK, 16'(second_length), no_options, random_range(0, 3)));
      wait_connection(pair, 2000);
    end

    // data on one port and acks on the other, both back to back
    ccb = scoreboard::current_ccb(stream);
    total = 0;
    for (int i = 0; i < 10; i++) begin
      int length;
      length = random_range(1, 1000);
      push(0, stream, ccb.high.rcv_nxt + 32'(total), ccb.high.snd_una, 16'd2000, TCP_ACK | TCP_PSH, 16'(length));
      total += length;
    end
    for (int i = 0; i < 10; i++)
      push(1, stream, ccb.high.rcv_nxt + 32'(total), ccb.high.snd_una + 32'(100 * (i + 1)), 16'(3000 + i), TCP_ACK,
           16'd0);
    settle("both ports");
    ccb_check(stream);
    ccb_check(single);

    // an install of a connection in the middle of its own back-to-back run waits for the run's write-backs, so
    // the segments after it see the installed ccb
    run = connection_id(3, 7);
    for (int round = 0; round < 16; round++) begin
      ccb = stimulus::random_established();
      fork
        install(run, ccb);
        if (round > 0) begin
          cycles(random_range(0, 150));
          for (int i = 0; i < 20; i++)
            send(round % 2, stimulus::data_segment(run, 0));
        end
      join
      stimulus::peer_from_ccb(run, ccb);
      for (int i = 0; i < 4; i++)
        send(round % 2, stimulus::data_segment(run, 0));
      wait_connection(run, 4000);
    end
    ccb_check(run);
  endtask

  // rst, syn and fin in every state, wrap, zero windows and paws
  task automatic test_sequence();
    int states [12];
    install_t list [$];
    int retries;
    int wrap;
    int zero;
    int window_edge;
    int paws;
    int aged;
    int wrapped_age;
    int young;
    int syn_sent_repeat;
    int syn_received_repeat;
    int fin_edge;
    int fin_edge_wait1;
    int fin_edge_wait2;
    int fin_room;
    int fin_duplicate;
    ccb_t ccb;
    logic [31:0] tsval;
    logic [31:0] rcv_nxt;
    logic [31:0] snd_una;
    logic [31:0] peer_start;
    option_list_t options;

    states = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 13};
    foreach (states[index])
      for (int script = 0; script < 8; script++) begin
        int connection;
        connection = connection_id((index + script) % ENGINES, 300 + 8 * index + script);
        ccb = stimulus::make_ccb(4'(states[index]), random32(), 30'd20000, random32(), '0, 16'd3000);
        ccb.high.snd_nxt = ccb.high.snd_una + 32'd1000;
        list.push_back('{connection: 13'(connection), ccb: ccb});
      end

    wrap = connection_id(3, 400);
    ccb = stimulus::make_ccb(ST_ESTABLISHED, 32'hffff_fc00, 30'd100000, 32'hffff_ff00, 32'h0000_0f00, 16'd4000);
    ccb.low.ts_ok = 1'b1;
    ccb.high.ts_recent = 32'hffff_fff0;
    list.push_back('{connection: 13'(wrap), ccb: ccb});
    zero = connection_id(4, 401);
    list.push_back('{connection: 13'(zero), ccb: stimulus::make_ccb(ST_ESTABLISHED, random32(), 30'd0, 32'd5000,
                                                                    32'd9000, 16'd100)});
    window_edge = connection_id(5, 402);
    list.push_back('{connection: 13'(window_edge), ccb: stimulus::make_ccb(ST_ESTABLISHED, random32(), 30'd1000,
                                                                           32'd5000, 32'd9000, 16'd100)});
    paws = connection_id(6, 403);
    ccb = stimulus::make_ccb(ST_ESTABLISHED, random32(), 30'd50000, 32'd5000, 32'd9000, 16'd100);
    ccb.low.ts_ok = 1'b1;
    ccb.high.ts_recent = 32'h8000_0010;
    list.push_back('{connection: 13'(paws), ccb: ccb});
    aged = connection_id(7, 404);
    list.push_back('{connection: 13'(aged), ccb: ccb});
    wrapped_age = connection_id(7, 405);
    ccb.low.ts_epoch = 3'd6;
    list.push_back('{connection: 13'(wrapped_age), ccb: ccb});
    young = connection_id(7, 406);
    ccb.low.ts_epoch = 3'd7;
    list.push_back('{connection: 13'(young), ccb: ccb});

    // repeated syns, fins at the right edge
    syn_sent_repeat = connection_id(2, 410);
    list.push_back('{connection: 13'(syn_sent_repeat),
                     ccb: stimulus::make_ccb(ST_SYN_SENT, '0, 30'd20000, 32'h7000_0000, 32'h7000_0001, '0)});
    syn_received_repeat = connection_id(5, 411);
    list.push_back('{connection: 13'(syn_received_repeat),
                     ccb: stimulus::make_ccb(ST_SYN_RECEIVED, 32'h4000_0001, 30'd20000, 32'h9000_0000,
                                             32'h9000_0001, 16'd3000)});
    fin_edge = connection_id(1, 412);
    list.push_back('{connection: 13'(fin_edge),
                     ccb: stimulus::make_ccb(ST_ESTABLISHED, 32'h2000_0000, 30'd2, 32'd5000, 32'd9000, 16'd100)});
    fin_edge_wait1 = connection_id(6, 413);
    list.push_back('{connection: 13'(fin_edge_wait1),
                     ccb: stimulus::make_ccb(ST_FIN_WAIT_1, 32'h2100_0000, 30'd2, 32'd5000, 32'd9000, 16'd100)});
    fin_edge_wait2 = connection_id(7, 414);
    list.push_back('{connection: 13'(fin_edge_wait2),
                     ccb: stimulus::make_ccb(ST_FIN_WAIT_2, 32'h2200_0000, 30'd5, 32'd9000, 32'd9000, 16'd100)});
    fin_room = connection_id(0, 415);
    list.push_back('{connection: 13'(fin_room),
                     ccb: stimulus::make_ccb(ST_ESTABLISHED, 32'h2300_0000, 30'd3, 32'd5000, 32'd9000, 16'd100)});
    fin_duplicate = connection_id(3, 416);
    list.push_back('{connection: 13'(fin_duplicate),
                     ccb: stimulus::make_ccb(ST_ESTABLISHED, 32'h0000_0003, 30'd2, 32'd5000, 32'd9000, 16'd100)});
    install_batch(list, retries);

    // scripts, one connection each
    foreach (states[index])
      for (int script = 0; script < 8; script++) begin
        int connection;
        int port;
        connection = connection_id((index + script) % ENGINES, 300 + 8 * index + script);
        port = script % 2;
        ccb = scoreboard::current_ccb(connection);
        rcv_nxt = ccb.high.rcv_nxt;
        snd_una = ccb.high.snd_una;
        peer_start = random32();
        case (script)
          0: begin
            push(port, connection, rcv_nxt, snd_una, 16'd700, TCP_ACK, 16'd0);
            push(port, connection, rcv_nxt, snd_una + 32'd2000, 16'd700, TCP_ACK, 16'd0);
            push(port, connection, rcv_nxt, snd_una, 16'd700, TCP_PSH, 16'd100);
            push(port, connection, rcv_nxt + 32'd50000, snd_una, 16'd700, TCP_RST, 16'd0);
            push(port, connection, rcv_nxt + 32'd10, snd_una, 16'd700, TCP_RST, 16'd0);
            push(port, connection, rcv_nxt, snd_una, 16'd700, TCP_ACK, 16'd0);
          end
          1: begin
            push(port, connection, rcv_nxt, snd_una + 32'd1000, 16'd700, TCP_ACK | TCP_FIN, 16'd200);
            push(port, connection, rcv_nxt + 32'd201, snd_una, 16'd700, TCP_SYN, 16'd0);
            push(port, connection, rcv_nxt + 32'd201, snd_una + 32'd1000, 16'd700, TCP_ACK, 16'd0);
          end
          2: begin
            push(port, connection, peer_start, snd_una + 32'd500, 16'd5000, TCP_SYN | TCP_ACK, 16'd0);
            push(port, connection, peer_start + 32'd1, snd_una + 32'd600, 16'd700, TCP_ACK, 16'd100);
            push(port, connection, peer_start + 32'd101, snd_una + 32'd1000, 16'd700, TCP_ACK | TCP_FIN, 16'd0);
          end
          3: begin
            push(port, connection, rcv_nxt, snd_una + 32'd500, 16'd700, TCP_RST | TCP_ACK, 16'd0);
            push(port, connection, rcv_nxt, snd_una + 32'd500, 16'd700, TCP_ACK, 16'd0);
          end
          4: begin
            push(port, connection, rcv_nxt, snd_una + 32'd1000, 16'd700, TCP_ACK, 16'd0);
            push(port, connection, rcv_nxt, snd_una + 32'd1000, 16'd700, TCP_ACK | TCP_FIN, 16'd0);
            push(port, connection, rcv_nxt + 32'd1, snd_una + 32'd1000, 16'd700, TCP_SYN | TCP_ACK, 16'd0);
          end
          5: begin
            push(port, connection, peer_start, snd_una, 16'd700, TCP_SYN | TCP_ACK, 16'd0);
            push(port, connection, rcv_nxt, snd_una, 16'd700, TCP_RST, 16'd0);
            push(port, connection, rcv_nxt, snd_una + 32'd2000, 16'd700, TCP_RST | TCP_ACK, 16'd0);
          end
          6: begin
            push(port, connection, rcv_nxt, snd_una, 16'd700, TCP_ACK, 16'd0);
            push(port, connection, rcv_nxt + 32'd30000, snd_una, 16'd700, TCP_ACK, 16'd10);
            push(port, connection, rcv_nxt, snd_una + 32'd1, 16'd700, TCP_FIN, 16'd0);
            push(port, connection, rcv_nxt, snd_una + 32'd1, 16'd700, TCP_ACK | TCP_FIN | TCP_PSH, 16'd30);
          end
          default: begin
            push(port, connection, rcv_nxt - 32'd1, snd_una, 16'd700, TCP_SYN, 16'd0);
            push(port, connection, peer_start, snd_una + 32'd1000, 16'd900, TCP_SYN | TCP_ACK | TCP_FIN, 16'd50);
            push(port, connection, rcv_nxt + 32'd19999, snd_una + 32'd1000, 16'd700, TCP_ACK, 16'd5);
          end
        endcase
      end
    settle("state scripts");

    // sequence, acknowledgement and timestamp values across 2^32
    tsval = 32'hffff_fff8;
    for (int i = 0; i < 5; i++) begin
      options = stimulus::timestamps(tsval);
      send(i % 2, stimulus::segment(wrap, 32'hffff_fc00 + 32'(600 * i), 32'hffff_ff00 + 32'(i * 32'h100), 16'd4000,
                                    TCP_ACK, 16'd600, options, 0));
      wait_connection(wrap, 2000);
      tsval = tsval + 32'd6;
    end
    options = stimulus::timestamps(32'hffff_fff0);
    send(0, stimulus::segment(wrap, 32'hffff_fc00 + 32'd3000, 32'h0000_0300, 16'd4000, TCP_ACK, 16'd100, options, 0));
    settle("wrap");
    ccb_check(wrap);

    // zero window, then reopened
    rcv_nxt = scoreboard::current_ccb(zero).high.rcv_nxt;
    push(0, zero, rcv_nxt, 32'd5000, 16'd100, TCP_ACK, 16'd0);
    push(0, zero, rcv_nxt + 32'd1, 32'd5000, 16'd100, TCP_ACK, 16'd0);
    push(0, zero, rcv_nxt, 32'd5000, 16'd100, TCP_ACK, 16'd100);
    push(0, zero, rcv_nxt, 32'd5000, 16'd100, TCP_ACK | TCP_FIN, 16'd0);
    settle("zero window");
    field_update_call(zero, UPDATE_RCV_WND, 1'b0, 32'd3000, retries);
    cycles(SETTLE_CYCLES);
    push(1, zero, rcv_nxt, 32'd5000, 16'd100, TCP_ACK, 16'd100);
    push(1, zero, rcv_nxt + 32'd100, 32'd5000, 16'd100, TCP_RST, 16'd0);
    settle("reopened window");

    // data past the right edge
    rcv_nxt = scoreboard::current_ccb(window_edge).high.rcv_nxt;
    push(0, window_edge, rcv_nxt, 32'd5000, 16'd100, TCP_ACK, 16'd1500);
    push(0, window_edge, rcv_nxt, 32'd5000, 16'd100, TCP_ACK, 16'd1000);
    push(0, window_edge, rcv_nxt + 32'd1000, 32'd5000, 16'd100, TCP_ACK, 16'd1);
    push(0, window_edge, rcv_nxt + 32'd1000, 32'd5000, 16'd100, TCP_ACK | TCP_FIN, 16'd0);
    push(0, window_edge, rcv_nxt + 32'd1000, 32'd5000, 16'd100, TCP_ACK, 16'd0);
    settle("window edge");

    // paws: older, newer, equal and older again, then a rst that paws lets through
    rcv_nxt = scoreboard::current_ccb(paws).high.rcv_nxt;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      value = i == 0 ? 32'h8000_000b : i == 3 ? 32'h8000_0014 : 32'h8000_0015;
      options = stimulus::timestamps(value);
      send(0, stimulus::segment(paws, rcv_nxt + 32'(i == 0 ? 0 : 10 * (i - 1)), 32'd5000, 16'd100, TCP_ACK, 16'd10,
                                options, 0));
    end
    options = stimulus::timestamps(32'h7000_0000);
    send(0, stimulus::segment(paws, rcv_nxt + 32'd20, 32'd5000, 16'd100, TCP_RST, 16'd0, options, 0));
    settle("paws");

    // ts.recent ages out after three epochs, counted modulo 8
    rcv_nxt = scoreboard::current_ccb(aged).high.rcv_nxt;
    options = stimulus::timestamps(32'h8000_0001);
    set_epoch(7, 3'd2);
    send(1, stimulus::segment(aged, rcv_nxt, 32'd5000, 16'd100, TCP_ACK, 16'd10, options, 0));
    settle("epoch 2");
    set_epoch(7, 3'd3);
    send(1, stimulus::segment(aged, rcv_nxt, 32'd5000, 16'd100, TCP_ACK, 16'd10, options, 0));
    options = stimulus::timestamps(32'h8000_0000);
    send(1, stimulus::segment(aged, rcv_nxt + 32'd10, 32'd5000, 16'd100, TCP_ACK, 16'd10, options, 0));
    settle("epoch 3");
    set_epoch(7, 3'd1);
    rcv_nxt = scoreboard::current_ccb(wrapped_age).high.rcv_nxt;
    send(0, stimulus::segment(wrapped_age, rcv_nxt, 32'd5000, 16'd100, TCP_ACK, 16'd10, options, 0));
    rcv_nxt = scoreboard::current_ccb(young).high.rcv_nxt;
    send(1, stimulus::segment(young, rcv_nxt, 32'd5000, 16'd100, TCP_ACK, 16'd10, options, 0));
    settle("epoch wrap");
    ccb_check(aged);
    ccb_check(wrapped_age);

    // syn-ack with one byte, repeated
    push(0, syn_sent_repeat, 32'h3000_0000, 32'h7000_0001, 16'd5000, TCP_SYN | TCP_ACK, 16'd1);
    push(0, syn_sent_repeat, 32'h3000_0000, 32'h7000_0001, 16'd5000, TCP_SYN | TCP_ACK, 16'd1);
    push(0, syn_sent_repeat, 32'h3000_0001, 32'h7000_0001, 16'd5000, TCP_ACK | TCP_PSH, 16'd100);
    push(0, syn_sent_repeat, 32'h3000_0000 - 32'd999, 32'h7000_0001, 16'd5000, TCP_SYN | TCP_ACK, 16'd1200);

    // peer's syn repeated with data
    push(1, syn_received_repeat, 32'h4000_0000, '0, 16'd4000, TCP_SYN, 16'd20);
    push(1, syn_received_repeat, 32'h4000_0000, '0, 16'd4000, TCP_SYN, 16'd0);
    push(1, syn_received_repeat, 32'h4000_0001, 32'h9000_0001, 16'd4000, TCP_ACK | TCP_PSH, 16'd50);
    push(1, syn_received_repeat, 32'h4000_0000, 32'h9000_0001, 16'd4000, TCP_SYN, 16'd60);

    // data filling the window exactly
    push(0, fin_edge, 32'h2000_0000, 32'd5000, 16'd100, TCP_ACK | TCP_FIN, 16'd2);
    push(1, fin_edge_wait1, 32'h2100_0000, 32'd5000, 16'd100, TCP_ACK | TCP_FIN, 16'd2);
    push(0, fin_edge_wait2, 32'h2200_0000, 32'd9000, 16'd100, TCP_ACK | TCP_FIN, 16'd5);
    push(1, fin_room, 32'h2300_0000, 32'd5000, 16'd100, TCP_ACK | TCP_FIN, 16'd2);
    push(0, fin_duplicate, 32'h0000_0003 - 32'd5, 32'd5000, 16'd100, TCP_ACK | TCP_FIN, 16'd7);
    push(0, fin_duplicate, 32'h0000_0003 - 32'd5, 32'd5000, 16'd100, TCP_ACK | TCP_FIN, 16'd6);
    settle("repeated syn and fin at the right edge");
    expect_state(syn_sent_repeat, ST_ESTABLISHED);
    expect_state(syn_received_repeat, ST_ESTABLISHED);
    expect_state(fin_edge, ST_ESTABLISHED);
    expect_state(fin_edge_wait1, ST_FIN_WAIT_1);
    expect_state(fin_edge_wait2, ST_FIN_WAIT_2);
    expect_state(fin_room, ST_CLOSE_WAIT);
    expect_state(fin_duplicate, ST_CLOSE_WAIT);
    ccb = scoreboard::current_ccb(fin_edge);
    check_count++;
    if (ccb.high.rcv_nxt + 32'(ccb.low.rcv_wnd) != 32'h2000_0002)
      fail($sformatf("model moved the right edge of %s to %h", scoreboard::connection_text(fin_edge),
                     ccb.high.rcv_nxt + 32'(ccb.low.rcv_wnd)));
    ccb_check(syn_sent_repeat);
    ccb_check(syn_received_repeat);
    ccb_check(fin_edge);
    ccb_check(fin_edge_wait1);
    ccb_check(fin_edge_wait2);
    ccb_check(fin_room);
    ccb_check(fin_duplicate);

    // fin at a closed, then reopened window
    push(0, fin_edge, 32'h2000_0002, 32'd5000, 16'd100, TCP_ACK | TCP_FIN, 16'd0);
    settle("fin at a closed window");
    field_update_call(fin_edge, UPDATE_RCV_WND, 1'b0, 32'd1, retries);
    cycles(SETTLE_CYCLES);
    push(0, fin_edge, 32'h2000_0002, 32'd5000, 16'd100, TCP_ACK | TCP_FIN, 16'd0);

    // syn at the window's last number
    push(1, syn_sent_repeat, 32'h3000_0065 + 32'd19899, 32'h7000_0001, 16'd5000, TCP_SYN | TCP_ACK, 16'd0);
    settle("fin after the window opened");
    expect_state(fin_edge, ST_CLOSE_WAIT);
    expect_state(syn_sent_repeat, ST_CLOSED);
    ccb_check(fin_edge);
    ccb_check(syn_sent_repeat);
  endtask

  localparam int LAYOUTS = 22;

  task automatic test_options();
    logic [31:0] tsval;
    desc_item_t item;
    install_t list [$];
    int retries;
    ccb_t ccb;
    ccb_t settled;
    option_list_t options;
    int connection;
    int serial;

    // every layout on every engine. The engines alternate so that installs back to back meet different nodes.
    for (int layout = 0; layout < LAYOUTS; layout++)
      for (int engine = 0; engine < ENGINES; engine++) begin
        connection = connection_id(engine, 500 + layout);
        ccb = stimulus::make_ccb(ST_SYN_SENT, '0, 30'd8_000_000, random32(), '0, 16'd0);
        ccb.high.snd_nxt = ccb.high.snd_una + 32'd1;
        ccb.low.rcv_scale = 4'd7;
        ccb.low.ws_ok = layout != 2;
        ccb.low.sack_ok = 1'b1;
        ccb.low.ts_ok = layout != 10;
        list.push_back('{connection: 13'(connection), ccb: ccb});
      end

    // established connections for timestamps found in the extension beat
    for (int engine = 0; engine < ENGINES; engine++) begin
      connection = connection_id(engine, 540);
      ccb = stimulus::random_established();
      ccb.low.ts_ok = 1'b1;
      ccb.high.ts_recent = 32'h1000_0000;
      stimulus::peer_from_ccb(connection, ccb);
      list.push_back('{connection: 13'(connection), ccb: ccb});
    end
    install_batch(list, retries);

    for (int layout = 0; layout < LAYOUTS; layout++)
      for (int engine = 0; engine < ENGINES; engine++) begin
        logic [31:0] peer_start;
        connection = connection_id(engine, 500 + layout);
        ccb = scoreboard::current_ccb(connection);
        peer_start = random32();
        options = stimulus::option_layout(layout);
        item = stimulus::segment(connection, peer_start, ccb.high.snd_nxt, 16'd29200, TCP_SYN | TCP_ACK, 16'd0,
                                 options, 0);
        item.ext_gap = 4'((layout + engine) % 3);
        send((layout + engine) % 2, item);
        options = stimulus::timestamps(32'h2000_0000);
        send((layout + engine) % 2, stimulus::segment(connection, peer_start + 32'd1, ccb.high.snd_nxt, 16'd600,
                                                      TCP_ACK, 16'd100, options, 0));
      end
    settle("syn-ack layouts");

    // md5 with timestamps on data, and the same timestamp one beat long
    for (int engine = 0; engine < ENGINES; engine++) begin
      connection = connection_id(engine, 540);
      settled = scoreboard::current_ccb(connection);
      for (int i = 0; i < 6; i++) begin
        logic [31:0] tsval;
        tsval = 32'h1000_0000 + 32'(i * 3) - 32'(i == 4 ? 20 : 0);
        if (i % 2 == 0)
          options = md5_timestamp_options({4{random32()}}, tsval, 32'd0);
        else
          options = stimulus::timestamps(tsval);
        item = stimulus::segment(connection, stimulus::peers[connection].seq, settled.high.snd_una, 16'd900, TCP_ACK,
                                 16'd64, options, 0);
        item.ext_gap = 4'(i);
        send(engine % 2, item);
        stimulus::peers[connection].seq = stimulus::peers[connection].seq + 32'd64;
      end
    end
    settle("timestamps in extension beats");

    // option walk from every start position. A decoy payload looks like a timestamps option at every other
    // byte, so that a start taken inside it shows.
    tsval = 32'h1000_0100;
    for (int engine = 0; engine < ENGINES; engine++) begin
      connection = connection_id(engine, 540);
      stimulus::peers[connection].seq = scoreboard::current_ccb(connection).high.rcv_nxt;
    end
    for (int position = 0; position < OPT_BYTES - 1; position++)
      for (int engine = 0; engine < ENGINES; engine++) begin
        connection = connection_id(engine, 540);
        walk_segment(connection, decoy_rest(reach_position(position), 8'd8, 8'd10));
        walk_segment(connection, decoy_rest(reach_position(position), 8'd10, 8'd8));
        if (position <= OPT_BYTES - 10) begin
          options = reach_position(position);
          options = options_add_byte(options, 8'd8);
          options = options_add_byte(options, 8'd6);
          for (int i = 3; i >= 0; i--)
            options = options_add_byte(options, 8'(32'h2000_0000 + 32'(position) >> (8 * i)));
          walk_segment(connection, fill_rest(options));
          walk_segment(connection, fill_rest(options_add_timestamps(reach_position(position), tsval, 32'd0)));
          tsval = tsval + 32'd1;
        end
      end
    settle("option walk");

    // one step of the walk between any two positions, with a timestamps option where it lands
    for (int start = 0; start <= OPT_BYTES - 12; start++)
      for (int landing = start + 2; landing <= OPT_BYTES - 10; landing++) begin
        connection = connection_id((start + landing) % ENGINES, 540);
        options = stimulus::unknown_option(reach_position(start), landing - start);
        walk_segment(connection, fill_rest(options_add_timestamps(options, tsval, 32'd0)));
        tsval = tsval + 32'd1;
      end
    settle("walk steps");

    // a nop is one byte, even where the byte after it could be read as a length. The kind after the nop is the
    // distance to a decoy timestamps option inside the option that follows, where only a misread walk starts.
    for (int start = 0; start <= OPT_BYTES - 12; start++)
      for (int distance = 2; start + distance <= OPT_BYTES - 10; distance++) begin
        connection = connection_id((start + distance) % ENGINES, 540);
        options = options_add_byte(reach_position(start), 8'd1);
        options = options_add_byte(options, 8'(distance));
        if (distance == 2) begin
          // the decoy begins at the length byte, and nops in its echo field carry the walk past it
          options = options_add_timestamps(options, ~tsval, 32'h0101_0101);
        end else begin
          options = options_add_byte(options, 8'(distance + 9));
          options = stimulus::padding(options, distance - 3);
          options = options_add_timestamps(options, ~tsval, 32'd0);
        end
        walk_segment(connection, fill_rest(options));
      end
    settle("nops before a length");

    // a second timestamps option, whose value must not count, after the first at every pair of positions
    for (int first = 0; first <= OPT_BYTES - 20; first++)
      for (int second = first + 10; second <= OPT_BYTES - 10; second++) begin
        connection = connection_id((first + second) % ENGINES, 540);
        options = options_add_timestamps(reach_position(first), tsval, 32'd0);
        if (second == first + 11)
          options = options_add_byte(options, 8'd1);
        else if (second > first + 11)
          options = stimulus::unknown_option(options, second - first - 10);
        walk_segment(connection, fill_rest(options_add_timestamps(options, ~tsval, 32'd0)));
        tsval = tsval + 32'd1;
      end
    settle("second timestamps");

    // option walk in syn-acks. Kind 2 and length 4 alternate in the decoy, so that a start taken inside it
    // finds an MSS or a SACK permitted option.
    list.delete();
    for (int position = 0; position < OPT_BYTES - 1; position++)
      for (int engine = 0; engine < ENGINES; engine++) begin
        ccb = stimulus::make_ccb(ST_SYN_SENT, '0, 30'd8_000_000, random32(), '0, 16'd0);
        ccb.high.snd_nxt = ccb.high.snd_una + 32'd1;
        ccb.low.rcv_scale = 4'd7;
        ccb.low.ws_ok = 1'b1;
        ccb.low.sack_ok = 1'b1;
        ccb.low.ts_ok = 1'b1;
        list.push_back('{connection: 13'(connection_id(engine, 600 + position)), ccb: ccb});
      end
    install_batch(list, retries);
    for (int position = 0; position < OPT_BYTES - 1; position++)
      for (int engine = 0; engine < ENGINES; engine++) begin
        connection = connection_id(engine, 600 + position);
        ccb = scoreboard::current_ccb(connection);
        send((position + engine) % 2, stimulus::segment(connection, random32(), ccb.high.snd_nxt, 16'd29200,
                                                        TCP_SYN | TCP_ACK, 16'd0,
                                                        decoy_rest(reach_position(position), 8'd2, 8'd4), 0));
      end
    settle("option walk in syn-acks");

    // the nop again in syn-acks, where the misread walk lands beyond the last place for a timestamps option. The
    // decoy is a SACK permitted option, or a window scale where the option after the nop is of kind 4 itself.
    list.delete();
    serial = 0;
    for (int landing = OPT_BYTES - 9; landing <= OPT_BYTES - 2; landing++)
      for (int start = 0; start <= landing - 2; start++) begin
        if ((landing - start == 2 || landing - start == 4) && landing > OPT_BYTES - 3)
          continue;
        ccb = stimulus::make_ccb(ST_SYN_SENT, '0, 30'd8_000_000, random32(), '0, 16'd0);
        ccb.high.snd_nxt = ccb.high.snd_una + 32'd1;
        ccb.low.rcv_scale = 4'd7;
        ccb.low.ws_ok = 1'b1;
        ccb.low.sack_ok = 1'b1;
        ccb.low.ts_ok = 1'b1;
        list.push_back('{connection: 13'(connection_id(serial % ENGINES, 700 + serial / ENGINES)), ccb: ccb});
        serial++;
      end
    install_batch(list, retries);
    serial = 0;
    for (int landing = OPT_BYTES - 9; landing <= OPT_BYTES - 2; landing++)
      for (int start = 0; start <= landing - 2; start++) begin
        int distance;
        distance = landing - start;
        if ((distance == 2 || distance == 4) && landing > OPT_BYTES - 3)
          continue;
        connection = connection_id(serial % ENGINES, 700 + serial / ENGINES);
        options = options_add_byte(reach_position(start), 8'd1);
        options = options_add_byte(options, 8'(distance));
        if (distance == 2) begin
          // an MSS option around the decoy, whose length byte is the decoy's kind
          options = options_add_byte(options, 8'd4);
          options = options_add_byte(options, 8'd2);
          options = options_add_byte(options, 8'd16);
        end else if (distance == 4) begin
          options = options_add_byte(options, 8'(distance + 2));
          options = stimulus::padding(options, distance - 3);
          options = options_add_ws(options, 8'd5);
        end else begin
          options = options_add_byte(options, 8'(distance + 1));
          options = stimulus::padding(options, distance - 3);
          options = options_add_sack_permitted(options);
        end
        ccb = scoreboard::current_ccb(connection);
        send(serial % 2, stimulus::segment(connection, random32(), ccb.high.snd_nxt, 16'd29200, TCP_SYN | TCP_ACK,
                                           16'd0, fill_rest(options), 0));
        serial++;
      end
    settle("nops in syn-acks");
  endtask

  // options up to a position
  function automatic option_list_t reach_position(int position);
    option_list_t list;
    list = '0;
    if (position == 1)
      list = options_add_byte(list, 8'd1);
    else if (position >= 2)
      list = stimulus::unknown_option(list, position);
    return list;
  endfunction

  // unknown option to the end
  function automatic option_list_t decoy_rest(option_list_t list, logic [7:0] even, logic [7:0] odd);
    int length;
    length = OPT_BYTES - int'(list.length);
    if (length < 2)
      return list;
    list = options_add_byte(list, 8'd30);
    list = options_add_byte(list, 8'(length));
    for (int i = 0; i < length - 2; i++)
      list = options_add_byte(list, i % 2 == 0 ? even : odd);
    return list;
  endfunction

  function automatic option_list_t fill_rest(option_list_t list);
    int length;
    length = OPT_BYTES - int'(list.length);
    if (length == 1)
      return options_add_byte(list, 8'd1);
    if (length >= 2)
      return stimulus::unknown_option(list, length);
    return list;
  endfunction

  // in-order segment with options
  function automatic void walk_segment(int connection, option_list_t options);
    send(engine_of(connection) % 2, stimulus::segment(connection, stimulus::peers[connection].seq,
                                                      stimulus::peers[connection].ack, 16'd900, TCP_ACK, 16'd64,
                                                      options, 0));
    stimulus::peers[connection].seq = stimulus::peers[connection].seq + 32'd64;
  endfunction

  // outputs held not ready, for long stretches and at random
  task automatic test_backpressure();
    longint unsigned stop_cycle;
    install_traffic(2);

    for (int phase = 0; phase < 5; phase++) begin
      all_ready();
      desc_ready_longest[0] = 0;
      desc_ready_longest[1] = 0;
      case (phase)
        0: set_ready(STREAM_CMD0, READY_LOW, 0);
        1: set_ready(STREAM_CMD1, READY_LOW, 0);
        2: set_ready(STREAM_EVT, READY_LOW, 0);
        3: for (int stream = 0; stream < 3; stream++)
             set_ready(stream, READY_RANDOM, 30);
        default: for (int stream = 0; stream < 3; stream++)
                   set_ready(stream, READY_RANDOM, 80);
      endcase
      stop_cycle = core_cycle + (phase < 3 ? 700 : 1200);
      fork
        feed_mixed(0, stop_cycle, phase == 2 ? 40 : 5);
        feed_mixed(1, stop_cycle, phase == 2 ? 40 : 5);
      join
      check_count++;
      note($sformatf("back-pressure phase %0d: ready low for at most %0d and %0d cycles in a row", phase,
                     desc_ready_longest[0], desc_ready_longest[1]));
      if (phase < 3 && (desc_ready_longest[0] < 200 || desc_ready_longest[1] < 200))
        fail($sformatf("desc0_ready and desc1_ready stayed low for only %0d and %0d cycles with stream %0d held",
                       desc_ready_longest[0], desc_ready_longest[1], phase));
      all_ready();
      settle($sformatf("back-pressure phase %0d", phase));
    end
  endtask

  // traffic with a share of segments to closed connections, which are punted
  task automatic feed_mixed(int port, longint unsigned stop_cycle, int punt_percent);
    int connection;
    while (core_cycle < stop_cycle) begin
      while (desc_queue[port].size() < 3) begin
        if (random_percent(punt_percent)) begin
          connection = connection_id(random_below(ENGINES), 600 + 8 * port + random_below(8));
          push(port, connection, random32(), random32(), 16'd100, TCP_ACK, 16'(random_range(0, 100)));
        end else begin
          connection = stimulus::traffic_connection(port);
          if (scoreboard::pending[connection][port].size() >= DEPTH - 8)
            break;
          send(port, stimulus::traffic_segment(connection, 1'b0));
        end
      end
      cycles(1);
    end
  endtask

  // resets of each domain alone, short pulses, and the first cycle after each
  task automatic core_reset_pulse(real width);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real width);
    rst_ring_n = 1'b0;
    #(width);
    rst_ring_n = 1'b1;
  endtask

  task automatic wait_ring_ready();
    logic [1:0] status;
    logic [31:0] data;
    int retries;
    for (int attempt = 0; attempt < 50; attempt++) begin
      reg_call(0, RING_REG_READ, REG_ID, '0, status, data, retries);
      if (status == RING_STATUS_DONE)
        return;
      ring_cycles(8);
    end
    fail("ring never came back after its reset");
  endtask

  // ring position of an engine's node
  function automatic int ring_position(int engine);
    int order [8];
    order = '{0, 2, 4, 6, 7, 5, 3, 1};
    foreach (order[i])
      if (order[i] == engine)
        return 1 + i;
    return 0;
  endfunction

  // ring edge of a trailer at its node, less early cycles
  task automatic await_trailer(int id, int position, int words, int early);
    bit started;
    started = 1'b0;
    while (!started) begin
      @(posedge clk_ring);
      #(0.1);
      foreach (ring_in_flight[i])
        if (ring_in_flight[i].id == id)
          started = 1'b1;
    end
    ring_cycles(words + position - early);
  endtask

  // ring edge on which a packet just posted leaves the testbench, which may be the present one
  task automatic await_sent(int id, output real sent_ns);
    #(0.1);
    forever begin
      foreach (ring_in_flight[i])
        if (ring_in_flight[i].id == id) begin
          sent_ns = $realtime - 0.1;
          return;
        end
      @(posedge clk_ring);
      #(0.1);
    end
  endtask

  task automatic test_resets();
    longint unsigned stop_cycle;
    longint unsigned rise;
    int status_id;
    int install_id;
    int retries;
    int first_ready;
    ring_result_t result;
    logic [1:0] status;
    logic [31:0] data;
    ccb_t ccb;
    ccb_t value;
    int connection;
    install_t list [$];
    logic [13:0][31:0] payload;

    install_traffic(2);
    set_epoch(2, 3'd5);

    // core reset alone in mid-traffic, the ring still running
    stop_cycle = core_cycle + 2000;
    fork
      feed(0, stop_cycle, 1'b0);
      feed(1, core_cycle + 400, 1'b0);
      begin
        cycles(600);
        rst_core_n = 1'b0;
        #(20.0);
        status_id = stimulus::ring_post(4'd1, RING_REG_READ, REG_STATUS, '0, 1, 0, 1'b0);
        install_id = stimulus::ring_post(4'd4, RING_CCB_INSTALL, 20'd700,
                                         stimulus::ccb_payload(stimulus::random_established()), 6, 0, 1'b0);
        ring_await(status_id, result, 1'b0);
        check_count++;
        if (result.status != RING_STATUS_DONE || result.words[1][0])
          fail($sformatf("STATUS during core reset answered %0d with %h", result.status, result.words[1]));
        ring_await(install_id, result, 1'b0);
        check_count++;
        if (result.status != RING_STATUS_RETRY)
          fail($sformatf("install during core reset answered %0d", result.status));

        // a descriptor offered in the first cycle after the reset
        @(posedge clk_core);
        #(0.3);
        rst_core_n = 1'b1;
        rise = core_cycle;
        push(1, connection_id(3, 20), random32(), random32(), 16'd10, TCP_ACK, 16'd20);

        // installs answered retry during the scrub, then done
        cycles(2);
        ccb = stimulus::random_established();
        install(connection_id(3, 700), ccb);
        first_ready = 0;
        for (int attempt = 0; attempt < 100 && first_ready == 0; attempt++) begin
          reg_call(1, RING_REG_READ, REG_STATUS, '0, status, data, retries);
          if (status == RING_STATUS_DONE && data[0]) begin
            first_ready = 1;
            check_count++;
            if (core_cycle < rise + 256)
              fail($sformatf("STATUS showed core ready %0d cycles after the reset, before the scrub ended",
                             core_cycle - rise));
          end
        end
        if (first_ready == 0)
          fail("core never ready after its reset");
      end
    join
    settle("core reset");
    ccb_check(connection_id(3, 700));
    ccb_check(connection_id(4, 700));
    ccb_check(connection_id(0, 0));
    reg_expect(3, REG_TS_EPOCH, 32'h7, 32'd0);
    for (int engine = 0; engine < ENGINES; engine++) begin
      reg_expect(1 + engine, REG_SEG_COUNT, 32'hffff_ffff, scoreboard::seg_count[engine]);
      reg_expect(1 + engine, REG_DROP_COUNT, 32'hffff_ffff, scoreboard::drop_count[engine]);
    end

    // ring reset alone in mid-traffic, the core still running
    install_traffic(2);
    background_stop = 1'b0;
    stop_cycle = core_cycle + 2500;
    fork
      feed(0, stop_cycle, 1'b0);
      feed(1, stop_cycle, 1'b0);
      background_ring();
      begin
        cycles(700);
        rst_ring_n = 1'b0;
        ring_cycles(2);
        void'(stimulus::ring_post(4'd5, RING_REG_WRITE, REG_TS_EPOCH, 32'd6, 1, 0, 1'b0));
        ring_cycles(30);

        // a packet whose header meets the first ring edge after the reset
        connection = connection_id(1, 210);
        ccb = stimulus::random_established();
        scoreboard::ring_begin(connection, OP_INSTALL, ccb, 1'b0, 1'b0, '0);
        @(posedge clk_ring);
        install_id = stimulus::ring_post(4'd2, RING_CCB_INSTALL, 20'd210, stimulus::ccb_payload(ccb), 6, 0, 1'b1);
        @(posedge clk_ring);
        #(1.0);
        rst_ring_n = 1'b1;
        ring_await(install_id, result, 1'b1);
        if (result.lost)
          scoreboard::ring_lost(connection);
        else
          scoreboard::ring_answered(connection, result.status, '0);
        if (result.lost)
          note("install at the first ring edge after the reset was dropped whole");
        else
          note($sformatf("install at the first ring edge after the reset came back with status %0d", result.status));
        background_stop = 1'b1;
      end
    join
    settle("ring reset");
    wait_ring_ready();
    reg_expect(5, REG_TS_EPOCH, 32'h7, 32'd0);
    ccb_check(connection);
    for (int port = 0; port < 2; port++)
      for (int engine = 0; engine < ENGINES; engine++)
        ccb_check(connection_id(engine, 16 * port + random_below(4)));

    // short ring pulses with a request outstanding, from before its answer to after its crossing
    for (int phase = 0; phase < 6; phase++) begin
      int updated;
      int target;
      updated = connection_id(phase % ENGINES, 230);
      target = connection_id((phase + 1) % ENGINES, 240);
      ccb = stimulus::random_established();
      install(updated, ccb);
      field_update_call(updated, UPDATE_RCV_WND, 1'b0, 32'd777, retries);
      cycles(SETTLE_CYCLES + 20);
      ccb = stimulus::random_established();
      scoreboard::ring_begin(target, OP_INSTALL, ccb, 1'b0, 1'b0, '0);
      install_id = stimulus::ring_post(4'(1 + (phase + 1) % ENGINES), RING_CCB_INSTALL, 20'd240,
                                       stimulus::ccb_payload(ccb), 6, 0,
                                       1'b0);
      ring_cycles(4 + 3 * phase);
      #(0.4 + 1.1 * phase);
      ring_reset_pulse(RESET_NS);
      ring_await(install_id, result, 1'b0);
      if (result.lost)
        note($sformatf("install across a ring pulse at phase %0d was lost", phase));
      else
        note($sformatf("install across a ring pulse at phase %0d came back with status %0d", phase, result.status));
      if (result.lost)
        scoreboard::ring_lost(target);
      else
        scoreboard::ring_answered(target, result.status, '0);
      wait_ring_ready();
      cycles(SETTLE_CYCLES);
      ccb_check(updated);
      ccb_check(target);
    end

    // ring pulses around the moment the core takes a request. Reads of TS_EPOCH follow from the first ring
    // cycle after each pulse, and one answered done must carry the register and not a stale snapshot.
    for (int engine = 0; engine < ENGINES; engine++) begin
      ccb = stimulus::random_established();
      install(connection_id(engine, 0), ccb);
    end
    for (int phase = 0; phase < 16; phase++) begin
      int engine;
      int words;
      int kind;
      int first;
      int second;
      int reads [$];
      string answers;
      logic [2:0] epoch_before;
      logic [2:0] other;
      bit written;
      bit unwritten;
      engine = (3 * phase + 1) % ENGINES;
      kind = phase % 3;
      first = connection_id(engine, 290 + 2 * phase);
      second = connection_id(engine, 291 + 2 * phase);
      connection = connection_id(engine, 0);
      epoch_before = scoreboard::epoch[engine];
      other = epoch_before ^ 3'd5;
      payload = '0;
      if (kind == 0) begin
        payload[0] = 32'(epoch_before ^ 3'd7);
        words = 3;
        install_id = stimulus::ring_post(4'(1 + engine), RING_REG_WRITE, REG_TS_EPOCH, payload, 1, 0, 1'b0);
      end else begin
        // a ccb whose words differ from the epoch in their low bits
        ccb = stimulus::random_established();
        ccb.high.rcv_nxt[2:0] = other;
        ccb.high.snd_una[2:0] = other;
        ccb.high.snd_nxt[2:0] = other;
        ccb.high.ts_recent[2:0] = other;
        ccb.low.rcv_wnd[2:0] = other;
        words = 8;
        if (kind == 1) begin
          install(first, ccb);
          install_id = stimulus::ring_post(4'(1 + engine), RING_CCB_READ, 20'(slot_of(first)), payload, 6, 0, 1'b0);
        end else begin
          scoreboard::ring_begin(first, OP_INSTALL, ccb, 1'b0, 1'b0, '0);
          install_id = stimulus::ring_post(4'(1 + engine), RING_CCB_INSTALL, 20'(slot_of(first)),
                                           stimulus::ccb_payload(ccb), 6, 0, 1'b0);
        end
      end

      // pulse around the trailer
      await_trailer(install_id, ring_position(engine), words, 3);
      #(2.1 * phase);
      ring_reset_pulse(RESET_NS);
      reads.delete();
      for (int i = 0; i < 4; i++)
        reads.push_back(stimulus::ring_post(4'(1 + engine), RING_REG_READ, REG_TS_EPOCH, '0, 1, 0, 1'b1));
      ring_await(install_id, result, 1'b0);
      if (kind == 2) begin
        if (result.lost)
          scoreboard::ring_lost(first);
        else
          scoreboard::ring_answered(first, result.status, '0);
      end
      written = kind == 0 && (result.lost || result.status == RING_STATUS_DONE);
      unwritten = kind != 0 || result.lost || result.status != RING_STATUS_DONE;
      answers = "";
      foreach (reads[i]) begin
        ring_result_t answer;
        ring_await(reads[i], answer, 1'b1);
        answers = {answers, answer.lost ? " lost" : $sformatf(" %0d", answer.status)};
        if (answer.lost || answer.status != RING_STATUS_DONE)
          continue;
        check_count++;
        if (!(unwritten && answer.words[1][2:0] == epoch_before)
            && !(written && answer.words[1][2:0] == (epoch_before ^ 3'd7)))
          fail($sformatf("TS_EPOCH of engine %0d read as %h right after a ring pulse, expected %0d", engine,
                         answer.words[1], written && !unwritten ? epoch_before ^ 3'd7 : epoch_before));
      end
      note($sformatf("ring pulse %0.1f ns after the request at engine %0d: %s, reads after it%s", 2.1 * phase - 24.0,
                     engine, result.lost ? "lost" : $sformatf("answered %0d", result.status), answers));
      wait_ring_ready();
      cycles(SETTLE_CYCLES);

      // ccb read, two installs back to back
      ccb_check(connection);
      list.delete();
      ccb = stimulus::random_established();
      list.push_back('{connection: 13'(second), ccb: ccb});
      ccb = stimulus::random_established();
      list.push_back('{connection: 13'(connection_id(engine, 320 + phase)), ccb: ccb});
      install_batch(list, retries);
      if (kind == 2)
        ccb_check(first);
      ccb_check(second);
      ccb_check(connection_id(engine, 320 + phase));
      if (kind == 0) begin
        reg_call(1 + engine, RING_REG_READ, REG_TS_EPOCH, '0, status, data, retries);
        check_count++;
        if (status != RING_STATUS_DONE || !((unwritten && data[2:0] == epoch_before)
                                            || (written && data[2:0] == (epoch_before ^ 3'd7))))
          fail($sformatf("TS_EPOCH of engine %0d reads %0d after a write of %0d %s across a ring pulse", engine,
                         data[2:0], epoch_before ^ 3'd7,
                         result.lost ? "lost" : $sformatf("answered %0d", result.status)));
        scoreboard::epoch[engine] = data[2:0];
      end
    end

    // short core pulses with a request outstanding, from before its answer to after its crossing
    for (int phase = 0; phase < 6; phase++) begin
      connection = connection_id(phase + 2, 250);
      ccb = stimulus::random_established();
      install_id = stimulus::ring_post(4'(1 + (phase + 2) % ENGINES), RING_CCB_INSTALL, 20'd250,
                                       stimulus::ccb_payload(ccb), 6, 0, 1'b0);
      ring_cycles(4 + 3 * phase);
      #(0.7 + 1.3 * phase);
      core_reset_pulse(RESET_NS);
      ring_await(install_id, result, 1'b0);
      note($sformatf("install across a core pulse at phase %0d answered %0d", phase, result.status));
      wait_core_ready();
      cycles(20);
      ccb_check(connection_id((phase + 2) % ENGINES, 250));
      ccb_check(connection_id(0, 230));
    end

    // a field update across a core pulse
    ccb = stimulus::random_established();
    install(connection_id(6, 260), ccb);
    payload = '0;
    payload[0] = 32'd1;
    payload[1] = 32'd4096;
    install_id = stimulus::ring_post(4'd7, RING_FIELD_UPDATE, 20'd260, payload, 2, 0, 1'b0);
    ring_cycles(3);
    #(2.9);
    core_reset_pulse(RESET_NS);
    ring_await(install_id, result, 1'b0);
    wait_core_ready();
    cycles(20);
    ccb_check(connection_id(6, 260));
    for (int engine = 0; engine < ENGINES; engine++)
      reg_expect(1 + engine, REG_SEG_COUNT, 32'hffff_ffff, 32'd0);

    // minimum core pulses while the ring side may still see the core ready. Whatever the answer, the scrub
    // leaves the target at zero, and the requests after it take effect once each.
    for (int phase = 0; phase < 12; phase++) begin
      int engine;
      int words;
      int kind;
      engine = (5 * phase + 2) % ENGINES;
      kind = phase % 3;
      connection = connection_id(engine, 340 + phase);
      payload = '0;
      if (kind == 0) begin
        words = 8;
        install_id = stimulus::ring_post(4'(1 + engine), RING_CCB_INSTALL, 20'(slot_of(connection)),
                                         stimulus::ccb_payload(stimulus::random_established()), 6, 0, 1'b0);
      end else if (kind == 1) begin
        payload[0] = {31'd0, UPDATE_RCV_WND};
        payload[1] = 32'd5000;
        words = 4;
        install_id = stimulus::ring_post(4'(1 + engine), RING_FIELD_UPDATE, 20'(slot_of(connection)), payload, 2, 0,
                                         1'b0);
      end else begin
        payload[0] = 32'd5;
        words = 3;
        install_id = stimulus::ring_post(4'(1 + engine), RING_REG_WRITE, REG_TS_EPOCH, payload, 1, 0, 1'b0);
      end

      // pulse around the trailer
      await_trailer(install_id, ring_position(engine), words, 4);
      #(3.1 * phase);
      core_reset_pulse(RESET_NS);
      ring_await(install_id, result, 1'b0);
      note($sformatf("core pulse %0.1f ns after the request at engine %0d: %s", 3.1 * phase - 32.0, engine,
                     result.lost ? "lost" : $sformatf("answered %0d", result.status)));
      wait_engine_ready(engine);
      cycles(SETTLE_CYCLES);
      if (kind == 2) begin
        reg_expect(1 + engine, REG_TS_EPOCH, 32'h7, 32'd0);
        set_epoch(engine, 3'd3);
      end else begin
        ccb_check(connection);
      end

      // requests after the pulse
      ccb = stimulus::random_established();
      install(connection, ccb);
      field_update_call(connection, UPDATE_RCV_WND, 1'b0, 32'd4321, retries);
      cycles(SETTLE_CYCLES);
      ccb_check(connection);
    end

    // core pulse with outputs held. No command or event queued before it may appear after it.
    list.delete();
    for (int engine = 0; engine < ENGINES; engine++) begin
      ccb = stimulus::random_established();
      stimulus::peer_from_ccb(connection_id(engine, 360), ccb);
      list.push_back('{connection: 13'(connection_id(engine, 360)), ccb: ccb});
    end
    install_batch(list, retries);
    for (int stream = 0; stream < 3; stream++)
      set_ready(stream, READY_LOW, 0);
    for (int i = 0; i < 32; i++) begin
      send(i % 2, stimulus::data_segment(connection_id(i % ENGINES, 360), 0));
      push(i % 2, connection_id((i + 3) % ENGINES, 370 + i), random32(), random32(), 16'd100, TCP_ACK, 16'd10);
    end
    cycles(300);
    core_reset_pulse(RESET_NS);
    all_ready();
    wait_core_ready();
    cycles(200);

    repeat_across_core_reset();
  endtask

  // the repeat of a CCB read meets a minimum core reset, whose fall sweeps from two ring cycles before the
  // repeat's header reaches the node to well after its trailer. The header reaches the node at position p on the
  // ring edge 2 + p after the one that sends it, behind the pin register and the top's node.
  task automatic repeat_across_core_reset();
    int done_count;
    done_count = 0;
    for (int phase = 0; phase < 48; phase++) begin
      int engine;
      int connection;
      int id;
      int retries;
      real header_ns;
      real trailer_ns;
      real fall_ns;
      ring_result_t result;
      ccb_t ccb;
      ccb_t value;
      engine = phase % ENGINES;
      connection = connection_id(engine, 800 + phase);
      ccb = stimulus::random_established();
      install(connection, ccb);

      // first read fetches
      ring_await(stimulus::ring_post(4'(1 + engine), RING_CCB_READ, 20'(slot_of(connection)), '0, 6, 0, 1'b0), result,
                 1'b0);
      check_count++;
      if (result.status != RING_STATUS_RETRY)
        fail($sformatf("first CCB read of %s answered %0d, expected retry", scoreboard::connection_text(connection),
                       result.status));
      ring_cycles(20);

      // repeat against the reset
      id = stimulus::ring_post(4'(1 + engine), RING_CCB_READ, 20'(slot_of(connection)), '0, 6, 0, 1'b0);
      await_sent(id, header_ns);
      header_ns = header_ns + real'(2 + ring_position(engine)) * ring_period_ns;
      trailer_ns = header_ns + 7.0 * ring_period_ns;
      fall_ns = header_ns - 2.0 * ring_period_ns + 2.1 * real'(phase);
      #(fall_ns - $realtime);
      core_reset_pulse(RESET_NS);
      ring_await(id, result, 1'b0);
      check_count++;
      if (result.status == RING_STATUS_DONE) begin
        done_count++;
        value = stimulus::ccb_from_result(result);
        if (trailer_ns > fall_ns + 3.0 * ring_period_ns)
          fail($sformatf("repeated CCB read of %s answered done with its trailer %0.1f ns after the core reset fell",
                         scoreboard::connection_text(connection), trailer_ns - fall_ns));
        else if (value != ccb)
          fail($sformatf("repeated CCB read of %s across a core reset returned %s, expected %s",
                         scoreboard::connection_text(connection), ccb_text(value), ccb_text(ccb)));
      end else if (result.status != RING_STATUS_RETRY) begin
        fail($sformatf("repeated CCB read of %s across a core reset answered %0d",
                       scoreboard::connection_text(connection), result.status));
      end
      note($sformatf("core reset %0.1f ns before the trailer of a repeated read: %0d", trailer_ns - fall_ns,
                     result.status));

      // read again after the scrub, which fetches the zeroed ccb
      ccb_read(connection, value, retries);
      check_count++;
      if (retries == 0 || value != '0)
        fail($sformatf("read of %s after the scrub returned %s after %0d retries, expected a fresh fetch of zero",
                       scoreboard::connection_text(connection), ccb_text(value), retries));
    end
    note($sformatf("repeated reads across a core reset: %0d of 48 answered done", done_count));
  endtask

  // ring requests: scrub, retries, registers, errors, reads and updates around segments
  task automatic test_ring();
    int id;
    int ids [$];
    int retries;
    int connection;
    int read_connection;
    int update_connection;
    int advance_connection;
    int reopen_connection;
    int passive_connection;
    ring_result_t result;
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] snd_start;
    ccb_t ccb;
    ccb_t value;
    install_t list [$];
    logic [13:0][31:0] payload;

    // straight after the core reset: scrubbing
    id = stimulus::ring_post(4'd1, RING_REG_READ, REG_STATUS, '0, 1, 0, 1'b0);
    connection = connection_id(0, 50);
    ccb = stimulus::random_established();
    list.push_back('{connection: 13'(connection), ccb: ccb});
    install_batch(list, retries);
    ring_await(id, result, 1'b0);
    check_count += 2;
    if (result.status != RING_STATUS_DONE || result.words[1][0])
      fail($sformatf("STATUS during the scrub answered %0d with %h", result.status, result.words[1]));
    if (retries == 0)
      fail("install during the scrub was not answered retry");
    wait_core_ready();
    ccb_check(connection);

    // registers
    reg_expect(0, REG_ID, 32'hff, 32'h80);
    for (int engine = 0; engine < ENGINES; engine++) begin
      reg_expect(1 + engine, REG_ID, 32'hf, 32'(1 + engine));
      reg_expect(1 + engine, REG_STATUS, 32'h1, 32'h1);
      reg_expect(1 + engine, REG_SEG_COUNT, 32'hffff_ffff, 32'd0);
      reg_expect(1 + engine, REG_DROP_COUNT, 32'hffff_ffff, 32'd0);
    end
    reg_expect(0, REG_STATUS, 32'h1, 32'h1);
    // every 3-bit engine index is below NUM_ENGINES = 8, so no descriptor can be dropped for its index
    reg_expect(0, REG_BAD_ENGINE_COUNT0, 32'hffff_ffff, 32'd0);
    reg_expect(0, REG_BAD_ENGINE_COUNT1, 32'hffff_ffff, 32'd0);
    reg_call(2, RING_REG_READ, REG_TS_EPOCH, '0, status, data, retries);
    check_count++;
    if (status != RING_STATUS_DONE || retries == 0)
      fail($sformatf("first read of TS_EPOCH answered %0d after %0d retries, expected done after a retry", status,
                     retries));
    set_epoch(1, 3'd6);
    set_epoch(1, 3'd0);
    reg_write(2, 20'h00020, 32'hffff_ffff, RING_STATUS_DONE);
    reg_write(2, 20'h0003f, 32'hffff_ffff, RING_STATUS_DONE);
    reg_write(2, REG_SEG_COUNT, 32'h1234, RING_STATUS_DONE);
    reg_expect(2, 20'h00020, 32'hffff_ffff, 32'd0);
    reg_expect(2, 20'h0003f, 32'hffff_ffff, 32'd0);
    reg_expect(2, REG_SEG_COUNT, 32'hffff_ffff, 32'd0);

    // error and untouched status
    for (int i = 0; i < 3; i++) begin
      ring_await(stimulus::ring_post(4'd3, 3'(5 + i), 20'd0, '0, 1, 0, 1'b0), result, 1'b0);
      check_count++;
      if (result.status != RING_STATUS_ERROR)
        fail($sformatf("op %0d answered %0d, expected error", 5 + i, result.status));
    end
    for (int i = 0; i < 4; i++) begin
      logic [19:0] address;
      address = i == 0 ? 20'h00002 : i == 1 ? 20'h0000f : i == 2 ? 20'h00040 : 20'h12345;
      ring_await(stimulus::ring_post(4'd3, RING_REG_READ, address, '0, 1, 0, 1'b0), result, 1'b0);
      check_count++;
      if (result.status != RING_STATUS_ERROR)
        fail($sformatf("read of address %h answered %0d, expected error", address, result.status));
    end
    reg_write(3, REG_STATUS, 32'h3, RING_STATUS_ERROR);
    reg_write(3, REG_ID, 32'h3, RING_STATUS_ERROR);
    reg_write(0, REG_ID, 32'h3, RING_STATUS_ERROR);
    for (int i = 0; i < 2; i++) begin
      ring_await(stimulus::ring_post(4'd3, RING_REG_WRITE, REG_TS_EPOCH, '0, 2 * i, 0, 1'b0), result, 1'b0);
      check_count++;
      if (result.status != RING_STATUS_ERROR)
        fail($sformatf("register write with %0d data words answered %0d", 2 * i, result.status));
    end
    connection = connection_id(2, 51);
    ring_await(stimulus::ring_post(4'd3, RING_CCB_INSTALL, 20'd51,
                                   stimulus::ccb_payload(stimulus::random_established()), 5, 0, 1'b0), result,
               1'b0);
    check_count++;
    if (result.status != RING_STATUS_ERROR)
      fail($sformatf("install with 5 data words answered %0d", result.status));
    payload = '0;
    payload[0] = 32'd1;
    payload[1] = 32'd5;
    payload[2] = 32'd5;
    ring_await(stimulus::ring_post(4'd3, RING_FIELD_UPDATE, 20'd51, payload, 3, 0, 1'b0), result, 1'b0);
    check_count++;
    if (result.status != RING_STATUS_ERROR)
      fail($sformatf("field update with 3 data words answered %0d", result.status));
    ccb_check(connection);
    ring_await(stimulus::ring_post(4'd0, RING_CCB_INSTALL, 20'd51,
                                   stimulus::ccb_payload(stimulus::random_established()), 6, 0, 1'b0), result,
               1'b0);
    check_count++;
    if (result.status != RING_STATUS_ERROR)
      fail($sformatf("install at the top node answered %0d", result.status));

    // a lone header, which is also its trailer, at the top's node and at an engine's
    for (int i = 0; i < 2; i++) begin
      int node;
      node = 3 * i;
      ring_await(stimulus::ring_post(4'(node), RING_REG_READ, REG_STATUS, '0, -1, 0, 1'b0), result, 1'b0);
      check_count++;
      if (result.status != RING_STATUS_ERROR)
        fail($sformatf("lone header to node %0d answered %0d, expected error", node, result.status));
    end

    // writes to the top's read-only and reserved registers are ignored
    reg_write(0, REG_BAD_ENGINE_COUNT0, 32'h55, RING_STATUS_DONE);
    reg_write(0, 20'h0003f, 32'hffff_ffff, RING_STATUS_DONE);
    reg_expect(0, REG_BAD_ENGINE_COUNT0, 32'hffff_ffff, 32'd0);
    reg_expect(0, 20'h00012, 32'hffff_ffff, 32'd0);
    reg_expect(0, 20'h0003f, 32'hffff_ffff, 32'd0);

    // nodes that do not exist
    for (int i = 0; i < 3; i++) begin
      int node;
      node = i == 0 ? 9 : i == 1 ? 10 : 15;
      ring_await(stimulus::ring_post(4'(node), RING_REG_READ, REG_ID, '0, 1, 0, 1'b0), result, 1'b0);
      check_count++;
      if (result.status != RING_STATUS_OPEN)
        fail($sformatf("request to node %0d answered %0d, expected untouched", node, result.status));
    end

    // back-to-back requests to one node
    for (int i = 0; i < 4; i++)
      ids.push_back(stimulus::ring_post(4'd4, RING_REG_WRITE, REG_TS_EPOCH, 32'(i + 1), 1, 0, 1'b0));
    retries = 0;
    foreach (ids[i]) begin
      ring_await(ids[i], result, 1'b0);
      if (result.status == RING_STATUS_RETRY)
        retries++;
      else if (result.status == RING_STATUS_DONE)
        data = 32'(i + 1);
      else
        fail($sformatf("back-to-back write %0d answered %0d", i, result.status));
    end
    note($sformatf("back-to-back writes to one node: %0d of 4 answered retry", retries));
    cycles(SETTLE_CYCLES);
    reg_expect(4, REG_TS_EPOCH, 32'h7, data);
    set_epoch(3, 3'd0);

    // a field update waiting for admission holds the node
    connection = connection_id(0, 52);
    install(connection, stimulus::random_established());
    list.delete();
    for (int i = 0; i < 4; i++) begin
      ccb = stimulus::random_established();
      stimulus::peer_from_ccb(connection_id(0, 53 + i), ccb);
      list.push_back('{connection: 13'(connection_id(0, 53 + i)), ccb: ccb});
    end
    install_batch(list, retries);
    set_ready(STREAM_CMD0, READY_LOW, 0);
    for (int i = 0; i < 12; i++)
      send(i % 2, stimulus::data_segment(connection_id(0, 53 + i % 4), 0));
    cycles(80);
    field_update_call(connection, UPDATE_RCV_WND, 1'b0, 32'd10, retries);
    for (int i = 0; i < 3; i++) begin
      ring_await(stimulus::ring_post(4'd1, RING_REG_READ, REG_TS_EPOCH, '0, 1, 0, 1'b0), result, 1'b0);
      check_count++;
      if (result.status != RING_STATUS_RETRY)
        fail($sformatf("request behind a field update waiting for admission answered %0d", result.status));
    end
    all_ready();
    settle("waiting field update");
    ccb_check(connection);

    // a field update answered done is taken by the core only at its admission. A ring reset while it still waits
    // drops it, and the segments after it see the ccb without it.
    list.delete();
    for (int engine = 0; engine < ENGINES; engine++) begin
      ccb = stimulus::random_established();
      stimulus::peer_from_ccb(connection_id(engine, 70), ccb);
      list.push_back('{connection: 13'(connection_id(engine, 70)), ccb: ccb});
    end
    install_batch(list, retries);
    set_ready(STREAM_CMD0, READY_LOW, 0);
    set_ready(STREAM_CMD1, READY_LOW, 0);
    for (int i = 0; i < 8; i++)
      for (int engine = 0; engine < ENGINES; engine++)
        send(i % 2, stimulus::data_segment(connection_id(engine, 70), 0));
    cycles(120);
    for (int engine = 0; engine < ENGINES; engine++) begin
      field_update_call(connection_id(engine, 70), UPDATE_RCV_WND, 1'b0, 32'd10, retries);
      ring_await(stimulus::ring_post(4'(1 + engine), RING_REG_READ, REG_STATUS, '0, 1, 0, 1'b0), result, 1'b0);
      check_count++;
      if (result.status != RING_STATUS_DONE || !result.words[1][1])
        fail($sformatf("STATUS of node %0d with a field update waiting answered %0d with %h", 1 + engine,
                       result.status, result.words[1]));
    end
    ring_reset_pulse(RESET_NS);
    for (int engine = 0; engine < ENGINES; engine++)
      scoreboard::ring_dropped(connection_id(engine, 70));

    // the nodes leave the reset on different ring cycles, and a packet sent before the last may vanish
    ring_cycles(24);
    wait_ring_ready();
    all_ready();
    settle("field updates dropped at a ring reset");
    for (int engine = 0; engine < ENGINES; engine++)
      ccb_check(connection_id(engine, 70));

    // ccb reads against segments of the same connection
    read_connection = connection_id(2, 60);
    update_connection = connection_id(3, 61);
    advance_connection = connection_id(4, 62);
    reopen_connection = connection_id(5, 63);
    passive_connection = connection_id(6, 64);
    list.delete();
    ccb = stimulus::random_established();
    stimulus::peer_from_ccb(read_connection, ccb);
    list.push_back('{connection: 13'(read_connection), ccb: ccb});
    ccb = stimulus::make_ccb(ST_ESTABLISHED, random32(), 30'd5000, 32'd7000, 32'd90000, 16'd500);
    ccb.low.ts_ok = 1'b0;
    stimulus::peer_from_ccb(update_connection, ccb);
    list.push_back('{connection: 13'(update_connection), ccb: ccb});
    snd_start = random32();
    ccb = stimulus::make_ccb(ST_ESTABLISHED, random32(), 30'd50000, snd_start, snd_start, 16'd500);
    stimulus::peer_from_ccb(advance_connection, ccb);
    list.push_back('{connection: 13'(advance_connection), ccb: ccb});
    ccb = stimulus::make_ccb(ST_ESTABLISHED, random32(), 30'd1000, 32'd100, 32'd200, 16'd500);
    stimulus::peer_from_ccb(reopen_connection, ccb);
    list.push_back('{connection: 13'(reopen_connection), ccb: ccb});
    ccb = stimulus::make_ccb(ST_ESTABLISHED, random32(), 30'd20000, snd_start, snd_start, 16'd500);
    stimulus::peer_from_ccb(passive_connection, ccb);
    list.push_back('{connection: 13'(passive_connection), ccb: ccb});
    install_batch(list, retries);

    for (int i = 0; i < 24; i++)
      send(0, stimulus::data_segment(read_connection, random_range(0, 6)));
    for (int i = 0; i < 4; i++) begin
      ccb_read(read_connection, value, retries);
      cycles(random_range(0, 20));
    end
    settle("reads during segments");
    for (int i = 0; i < 6; i++) begin
      send(1, stimulus::data_segment(read_connection, 0));
      cycles(i);
      ccb_read(read_connection, value, retries);
    end
    settle("read after a segment");

    // field updates between two segments of their connection
    for (int i = 0; i < 12; i++) begin
      send(0, stimulus::data_segment(update_connection, 0));
      fork
        field_update_call(update_connection, UPDATE_RCV_WND, 1'b0, 32'(200 + i), retries);
        begin
          cycles(random_range(0, 60));
          send(0, stimulus::data_segment(update_connection, 0));
        end
      join
      wait_connection(update_connection, 4000);
    end
    settle("updates between segments");
    ccb_check(update_connection);

    // snd.nxt advanced, then the ack that needs it
    push(0, advance_connection, stimulus::peers[advance_connection].seq, snd_start + 32'd3000, 16'd800, TCP_ACK,
         16'd0);
    settle("ack beyond snd.nxt");
    field_update_call(advance_connection, UPDATE_SND_NXT, 1'b0, snd_start + 32'd5000, retries);
    cycles(SETTLE_CYCLES);
    push(0, advance_connection, stimulus::peers[advance_connection].seq, snd_start + 32'd3000, 16'd800, TCP_ACK,
         16'd0);
    settle("ack after snd.nxt update");
    field_update_call(advance_connection, UPDATE_SND_NXT, 1'b1, snd_start + 32'd5001, retries);
    cycles(SETTLE_CYCLES);
    push(1, advance_connection, stimulus::peers[advance_connection].seq, snd_start + 32'd5001, 16'd800, TCP_ACK,
         16'd0);
    settle("our fin acknowledged");
    ccb_check(advance_connection);

    // our fin after the peer's, then its acknowledgement
    push(0, passive_connection, stimulus::peers[passive_connection].seq, snd_start, 16'd800, TCP_ACK | TCP_FIN,
         16'd0);
    settle("peer's fin");
    expect_state(passive_connection, ST_CLOSE_WAIT);
    field_update_call(passive_connection, UPDATE_SND_NXT, 1'b1, snd_start + 32'd1, retries);
    ccb_check(passive_connection);
    expect_state(passive_connection, ST_LAST_ACK);
    push(1, passive_connection, stimulus::peers[passive_connection].seq + 32'd1, snd_start + 32'd1, 16'd800,
         TCP_ACK, 16'd0);
    settle("last ack");
    expect_state(passive_connection, ST_CLOSED);
    ccb_check(passive_connection);

    // window closed by data, reopened by the ring
    ccb = scoreboard::current_ccb(reopen_connection);
    push(0, reopen_connection, ccb.high.rcv_nxt, 32'd100, 16'd800, TCP_ACK, 16'd1000);
    push(0, reopen_connection, ccb.high.rcv_nxt + 32'd1000, 32'd100, 16'd800, TCP_ACK, 16'd500);
    settle("window closed");
    field_update_call(reopen_connection, UPDATE_RCV_WND, 1'b0, 32'd4000, retries);
    cycles(SETTLE_CYCLES);
    push(0, reopen_connection, ccb.high.rcv_nxt + 32'd1000, 32'd100, 16'd800, TCP_ACK, 16'd500);
    settle("window reopened");
    field_update_call(reopen_connection, UPDATE_RCV_WND, 1'b0, 32'hffff_ffff, retries);
    cycles(SETTLE_CYCLES);
    push(1, reopen_connection, ccb.high.rcv_nxt + 32'd1500, 32'd100, 16'd800, TCP_ACK, 16'd10);
    settle("window at its limit");
    ccb_check(reopen_connection);

    // counters after drops
    for (int engine = 0; engine < ENGINES; engine++) begin
      connection = connection_id(engine, 90);
      push(engine % 2, connection, random32(), random32(), 16'd1, TCP_ACK, 16'd0);
    end
    ccb = scoreboard::current_ccb(read_connection);
    push(0, read_connection, ccb.high.rcv_nxt + 32'd40_000_000, ccb.high.snd_una, 16'd1, TCP_RST, 16'd0);
    push(0, read_connection, ccb.high.rcv_nxt, ccb.high.snd_una, 16'd1, 8'd0, 16'd0);
    settle("drops");
    for (int engine = 0; engine < ENGINES; engine++) begin
      reg_expect(1 + engine, REG_SEG_COUNT, 32'hffff_ffff, scoreboard::seg_count[engine]);
      reg_expect(1 + engine, REG_DROP_COUNT, 32'hffff_ffff, scoreboard::drop_count[engine]);
    end

    // close reads of two registers on one node
    for (int gap = 0; gap < 4; gap++)
      for (int engine = 0; engine < ENGINES; engine++) begin
        logic [19:0] addresses [4];
        addresses = '{REG_SEG_COUNT, REG_DROP_COUNT, REG_DROP_COUNT, REG_SEG_COUNT};
        ids.delete();
        clear_snapshot(1 + engine);
        foreach (addresses[i])
          ids.push_back(stimulus::ring_post(4'(1 + engine), RING_REG_READ, addresses[i], '0, 1, i == 0 ? 0 : gap,
                                            1'b0));
        foreach (ids[i]) begin
          ring_await(ids[i], result, 1'b0);
          data = addresses[i] == REG_SEG_COUNT ? scoreboard::seg_count[engine] : scoreboard::drop_count[engine];
          if (result.status != RING_STATUS_DONE)
            continue;
          check_count++;
          if (result.words[1] != data)
            fail($sformatf("read %0d of node %0d register %h, %0d ring cycles behind the one before, gave %h, expected %h",
                           i, 1 + engine, addresses[i], gap, result.words[1], data));
        end
      end

    // ccb reads leave the ccb unchanged. The second slot of each bank is installed last, so that its data is
    // still at the bank's write port when the first is read.
    list.delete();
    for (int copy = 0; copy < 2; copy++)
      for (int bank = 0; bank < 4; bank++)
        for (int engine = 0; engine < ENGINES; engine++) begin
          connection = connection_id(engine, 100 + 4 * copy + bank);
          ccb = stimulus::random_established();
          stimulus::peer_from_ccb(connection, ccb);
          list.push_back('{connection: 13'(connection), ccb: ccb});
        end
    install_batch(list, retries);
    for (int bank = 0; bank < 4; bank++) begin
      bit done [ENGINES];
      for (int engine = 0; engine < ENGINES; engine++)
        done[engine] = 1'b0;
      for (int attempt = 0; attempt < 20; attempt++) begin
        ids.delete();
        for (int engine = 0; engine < ENGINES; engine++)
          if (done[engine])
            ids.push_back(-1);
          else
            ids.push_back(stimulus::ring_post(4'(1 + engine), RING_CCB_READ, 20'(100 + bank), '0, 6, 0, 1'b0));
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (ids[engine] < 0)
            continue;
          ring_await(ids[engine], result, 1'b0);
          if (result.status != RING_STATUS_DONE)
            continue;
          done[engine] = 1'b1;
          value = stimulus::ccb_from_result(result);
          ccb = scoreboard::current_ccb(connection_id(engine, 100 + bank));
          check_count++;
          if (value != ccb)
            fail($sformatf("CCB read of engine %0d slot %0d returned %s, expected %s", engine, 100 + bank,
                           ccb_text(value), ccb_text(ccb)));
        end
      end
      foreach (done[engine])
        if (!done[engine])
          fail($sformatf("CCB read of engine %0d slot %0d still answered retry", engine, 100 + bank));
    end
    for (int bank = 0; bank < 4; bank++)
      for (int engine = 0; engine < ENGINES; engine++)
        send((bank + engine) % 2, stimulus::data_segment(connection_id(engine, 100 + bank), 0));
    settle("segments after ccb reads");

    snapshot_reads();
    scan_shift();
  endtask

  // SEG_COUNT read on every engine's node, then its repeat
  task automatic seg_count_pair(string where);
    int ids [$];
    ring_result_t result;
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      for (int engine = 0; engine < ENGINES; engine++)
        ids.push_back(stimulus::ring_post(4'(1 + engine), RING_REG_READ, REG_SEG_COUNT, '0, 1, 0, 1'b0));
      foreach (ids[engine]) begin
        ring_await(ids[engine], result, 1'b0);
        check_count++;
        if (round == 0 && result.status != RING_STATUS_RETRY)
          fail($sformatf("%s: SEG_COUNT of node %0d answered %0d with %h, expected retry", where, 1 + engine,
                         result.status, result.words[1]));
        if (round == 1 && (result.status != RING_STATUS_DONE || result.words[1] != scoreboard::seg_count[engine]))
          fail($sformatf("%s: repeated SEG_COUNT of node %0d answered %0d with %h, expected done with %h", where,
                         1 + engine, result.status, result.words[1], scoreboard::seg_count[engine]));
      end
      if (round == 0)
        ring_cycles(20);
    end
  endtask

  // a read answered done takes its snapshot with it, so the same read later fetches again
  task automatic snapshot_reads();
    int unsigned counted [ENGINES];
    int ids [$];

    seg_count_pair("before the punts");
    foreach (counted[engine])
      counted[engine] = scoreboard::seg_count[engine];
    for (int i = 0; i < 5; i++)
      for (int engine = 0; engine < ENGINES; engine++)
        push(engine % 2, connection_id(engine, 1000 + i), random32(), random32(), 16'd100, TCP_ACK, 16'd0);
    settle("punts between two reads");
    foreach (counted[engine]) begin
      check_count++;
      if (scoreboard::seg_count[engine] != counted[engine] + 5)
        fail($sformatf("model counted %0d segments on engine %0d, expected %0d", scoreboard::seg_count[engine],
                       engine, counted[engine] + 5));
    end
    ring_cycles(50);
    seg_count_pair("after the punts");

    // a request to another node leaves the snapshot, one to the same node clears it
    for (int other = 0; other < 2; other++) begin
      ring_result_t results [3];
      ids.delete();
      ids.push_back(stimulus::ring_post(4'd3, RING_REG_READ, REG_DROP_COUNT, '0, 1, 0, 1'b0));
      ids.push_back(stimulus::ring_post(4'(other == 0 ? 4 : 3), RING_REG_READ, REG_STATUS, '0, 1, 20, 1'b0));
      ids.push_back(stimulus::ring_post(4'd3, RING_REG_READ, REG_DROP_COUNT, '0, 1, 20, 1'b0));
      foreach (ids[i])
        ring_await(ids[i], results[i], 1'b0);
      check_count += 2;
      if (results[0].status != RING_STATUS_RETRY)
        fail($sformatf("DROP_COUNT of node 3 answered %0d, expected retry", results[0].status));
      if (other == 0 && (results[2].status != RING_STATUS_DONE || results[2].words[1] != scoreboard::drop_count[2]))
        fail($sformatf("DROP_COUNT of node 3 after a request to node 4 answered %0d with %h, expected done with %h",
                       results[2].status, results[2].words[1], scoreboard::drop_count[2]));
      if (other == 1 && results[2].status != RING_STATUS_RETRY)
        fail($sformatf("DROP_COUNT of node 3 after a STATUS read of node 3 answered %0d, expected retry",
                       results[2].status));
    end
    clear_snapshot(3);
  endtask

  // scan shift with a request held in a crossing, then both resets as at power-up. Shift loads every gated
  // register, so nothing at the pins is judged from the first shift edge until the resets.
  task automatic scan_shift();
    install_t list [$];
    ring_result_t result;
    int connection;
    int retries;
    ccb_t ccb;

    // a field update waiting for admission holds node 1
    connection = connection_id(0, 1010);
    install(connection, stimulus::random_established());
    for (int i = 0; i < 4; i++) begin
      ccb = stimulus::random_established();
      stimulus::peer_from_ccb(connection_id(0, 1011 + i), ccb);
      list.push_back('{connection: 13'(connection_id(0, 1011 + i)), ccb: ccb});
    end
    install_batch(list, retries);
    set_ready(STREAM_CMD0, READY_LOW, 0);
    for (int i = 0; i < 12; i++)
      send(i % 2, stimulus::data_segment(connection_id(0, 1011 + i % 4), 0));
    cycles(80);
    field_update_call(connection, UPDATE_RCV_WND, 1'b0, 32'd10, retries);
    ring_await(stimulus::ring_post(4'd1, RING_REG_READ, REG_STATUS, '0, 1, 0, 1'b0), result, 1'b0);
    check_count++;
    if (result.status != RING_STATUS_DONE || !result.words[1][1])
      fail($sformatf("STATUS of node 1 before scan shift answered %0d with %h, expected its crossing busy",
                     result.status, result.words[1]));

    // installs to the other engines in flight as shift starts
    for (int engine = 1; engine < ENGINES; engine++)
      void'(stimulus::ring_post(4'(1 + engine), RING_CCB_INSTALL, 20'd1010,
                                stimulus::ccb_payload(stimulus::random_established()), 6, 0, 1'b0));
    ring_cycles(20);

    // shift
    for (int stream = 0; stream < 3; stream++)
      set_ready(stream, READY_LOW, 0);
    scan_loaded = 1'b1;
    shift_clocks = 1'b1;
    ring_cycles(2);
    scan_en = 1'b1;
    for (int i = 0; i < 48; i++) begin
      @(negedge clk_core);
      scan_in = SCAN_CHAINS'(random32());
    end
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_in = '0;
    ring_cycles(2);
    shift_clocks = 1'b0;
    ring_cycles(2);

    // power-up resets, then registers and traffic
    startup();
    wait_core_ready();
    reg_expect(0, REG_ID, 32'hff, 32'h80);
    reg_expect(0, REG_BAD_ENGINE_COUNT0, 32'hffff_ffff, 32'd0);
    list.delete();
    for (int engine = 0; engine < ENGINES; engine++) begin
      ccb = stimulus::random_established();
      stimulus::peer_from_ccb(connection_id(engine, 1020), ccb);
      list.push_back('{connection: 13'(connection_id(engine, 1020)), ccb: ccb});
    end
    install_batch(list, retries);
    for (int i = 0; i < 6; i++)
      for (int engine = 0; engine < ENGINES; engine++)
        send((i + engine) % 2, stimulus::data_segment(connection_id(engine, 1020), 0));
    settle("traffic after scan shift");
    for (int engine = 0; engine < ENGINES; engine++) begin
      reg_expect(1 + engine, REG_SEG_COUNT, 32'hffff_ffff, scoreboard::seg_count[engine]);
      ccb_check(connection_id(engine, 1020));
    end
  endtask

  // the send window follows new acks and in-order segments only
  task automatic test_window();
    install_t list [$];
    int retries;
    int reordered;
    int spec_pair;
    ccb_t ccb;
    logic [31:0] rcv_nxt;
    logic [31:0] a;

    reordered = connection_id(1, 80);
    spec_pair = connection_id(6, 81);
    a = random32();
    ccb = stimulus::make_ccb(ST_ESTABLISHED, random32(), 30'd100000, a, a + 32'd10000, 16'd5000);
    list.push_back('{connection: 13'(reordered), ccb: ccb});
    ccb = stimulus::make_ccb(ST_ESTABLISHED, 32'd1000, 30'd100000, 32'd500, 32'd900, 16'd3000);
    list.push_back('{connection: 13'(spec_pair), ccb: ccb});
    install_batch(list, retries);

    rcv_nxt = scoreboard::current_ccb(reordered).high.rcv_nxt;
    push(0, reordered, rcv_nxt + 32'd100, a, 16'd8000, TCP_ACK, 16'd100);
    push(0, reordered, rcv_nxt, a, 16'd0, TCP_ACK, 16'd100);
    push(0, reordered, rcv_nxt + 32'd500, a + 32'd300, 16'd7000, TCP_ACK, 16'd50);
    push(0, reordered, rcv_nxt + 32'd100, a + 32'd100, 16'd6000, TCP_ACK, 16'd0);
    push(0, reordered, rcv_nxt + 32'd100, a + 32'd300, 16'd9000, TCP_ACK, 16'd0);
    push(0, reordered, rcv_nxt + 32'd200, a + 32'd300, 16'd1, TCP_ACK, 16'd0);
    push(0, reordered, rcv_nxt + 32'd100, a + 32'd10000, 16'd2, TCP_ACK, 16'd0);
    push(0, reordered, rcv_nxt + 32'd100, a + 32'd10001, 16'd3, TCP_ACK, 16'd0);
    settle("window rule");
    ccb_check(reordered);

    // the pair as the specification gives it, on both ports in turn
    push(1, spec_pair, 32'd1100, 32'd500, 16'd8000, TCP_ACK, 16'd100);
    settle("second of the pair first");
    push(0, spec_pair, 32'd1000, 32'd500, 16'd0, TCP_ACK, 16'd100);
    settle("first of the pair second");
    ccb = scoreboard::current_ccb(spec_pair);
    check_count++;
    if (ccb.low.snd_wnd != 16'd0)
      fail($sformatf("model left SND.WND at %0d after the reordered pair", ccb.low.snd_wnd));
    ccb_check(spec_pair);

    // old, equal and new acks on every engine
    list.delete();
    for (int engine = 0; engine < ENGINES; engine++) begin
      a = random32();
      ccb = stimulus::make_ccb(ST_ESTABLISHED, random32(), 30'd100000, a, a + 32'd10000, 16'd5000);
      list.push_back('{connection: 13'(connection_id(engine, 82)), ccb: ccb});
    end
    install_batch(list, retries);
    for (int engine = 0; engine < ENGINES; engine++) begin
      int connection;
      int port;
      connection = connection_id(engine, 82);
      port = engine % 2;
      ccb = scoreboard::current_ccb(connection);
      rcv_nxt = ccb.high.rcv_nxt;
      a = ccb.high.snd_una;
      push(port, connection, rcv_nxt, a - 32'd100, 16'd1111, TCP_ACK, 16'd0);
      push(port, connection, rcv_nxt, a, 16'd2222, TCP_ACK, 16'd0);
      push(port, connection, rcv_nxt + 32'd50, a, 16'd3333, TCP_ACK, 16'd10);
      push(port, connection, rcv_nxt + 32'd50, a + 32'd10, 16'd4444, TCP_ACK, 16'd10);
      push(port, connection, rcv_nxt, a - 32'd5000, 16'd0, TCP_ACK, 16'd20);
    end
    settle("window rule on every engine");
    for (int engine = 0; engine < ENGINES; engine++) begin
      ccb = scoreboard::current_ccb(connection_id(engine, 82));
      check_count++;
      if (ccb.low.snd_wnd != 16'd4444)
        fail($sformatf("model left SND.WND of engine %0d at %0d, expected 4444", engine, ccb.low.snd_wnd));
    end
  endtask

  // descriptor in to command out for an engine idle but for one earlier admission
  task automatic test_latency();
    install_t list [$];
    int retries;
    int worst [9];
    int worst_idle;
    int first_connection;
    int second_connection;
    int bound;
    int arrival;
    int admission;
    int latency;
    int top_in;
    desc_item_t first_item;
    desc_item_t second_item;

    for (int engine = 0; engine < ENGINES; engine++)
      for (int k = 0; k < 3; k++) begin
        ccb_t ccb;
        ccb = stimulus::random_established();
        stimulus::peer_from_ccb(connection_id(engine, 70 + k), ccb);
        list.push_back('{connection: 13'(connection_id(engine, 70 + k)), ccb: ccb});
      end
    install_batch(list, retries);
    foreach (worst[k])
      worst[k] = 0;
    worst_idle = 0;

    for (int port = 0; port < 2; port++)
      for (int engine = 0; engine < ENGINES; engine++)
        for (int k = 0; k <= 8; k++) begin
          first_connection = connection_id(engine, 70);
          second_connection = connection_id(engine, 71);
          cycles(30);
          first_item = stimulus::data_segment(first_connection, 0);
          second_item = stimulus::data_segment(second_connection, k);
          send(port, first_item);
          send(port, second_item);
          wait_connection(first_connection, 500);
          wait_connection(second_connection, 500);

          // first to an idle engine
          top_in = port == engine / 4 ? TOP_IN_LATENCY : TOP_IN_LATENCY + 1;
          latency = int'(scoreboard::cmd_cycle[first_item.first.tag]
                         - scoreboard::records[first_item.first.tag].first_cycle);
          check_count++;
          if (latency - top_in + TOP_IN_LATENCY > worst_idle)
            worst_idle = latency - top_in + TOP_IN_LATENCY;
          if (latency != top_in + ENGINE_IDLE_LATENCY + TOP_OUT_LATENCY)
            fail($sformatf("idle engine %0d port %0d: %0d cycles from descriptor to command, expected %0d", engine,
                           port, latency, top_in + ENGINE_IDLE_LATENCY + TOP_OUT_LATENCY));

          // the second arrives k cycles after the first was admitted. The engine is idle from k = 4 on, and
          // below that only the earliest admission and the limit bound it.
          arrival = k;
          admission = arrival + 1 < 4 ? 4 : arrival + 1;
          if (admission == 5)
            admission = 6;
          bound = top_in + (admission - arrival + 7 > ENGINE_LATENCY ? admission - arrival + 7 : ENGINE_LATENCY)
                  + TOP_OUT_LATENCY;
          if (arrival >= 4)
            bound = top_in + admission - arrival + ENGINE_IDLE_LATENCY - 1 + TOP_OUT_LATENCY;
          latency = int'(scoreboard::cmd_cycle[second_item.first.tag]
                         - scoreboard::records[second_item.first.tag].first_cycle);
          check_count++;
          if (int'(scoreboard::records[second_item.first.tag].first_cycle
                   - scoreboard::records[first_item.first.tag].first_cycle) != k + 1)
            fail($sformatf("second descriptor entered %0d cycles after the first, expected %0d",
                           scoreboard::records[second_item.first.tag].first_cycle
                           - scoreboard::records[first_item.first.tag].first_cycle, k + 1));
          if (latency > bound || (arrival >= 4 && latency != bound))
            fail($sformatf("engine %0d port %0d, arrival %0d cycles after admission: %0d cycles, %s %0d", engine,
                           port, k, latency, arrival >= 4 ? "expected" : "bound", bound));
          if (latency - top_in + TOP_IN_LATENCY > worst[k])
            worst[k] = latency - top_in + TOP_IN_LATENCY;
        end
    // two beats, extension at once
    for (int port = 0; port < 2; port++)
      for (int engine = 0; engine < ENGINES; engine++) begin
        option_list_t options;
        first_connection = connection_id(engine, 70);
        cycles(30);
        options = options_add_md5('0, {4{random32()}});
        first_item = stimulus::segment(first_connection, stimulus::peers[first_connection].seq,
                                       stimulus::peers[first_connection].ack, 16'd2000, TCP_ACK | TCP_PSH, 16'd100,
                                       options, 0);
        stimulus::peers[first_connection].seq = stimulus::peers[first_connection].seq + 32'd100;
        send(port, first_item);
        wait_connection(first_connection, 500);
        top_in = port == engine / 4 ? TOP_IN_LATENCY : TOP_IN_LATENCY + 1;
        latency = int'(scoreboard::cmd_cycle[first_item.first.tag]
                       - scoreboard::records[first_item.first.tag].first_cycle);
        check_count++;
        if (latency != top_in + ENGINE_IDLE_LATENCY + TOP_OUT_LATENCY)
          fail($sformatf("two beats to idle engine %0d port %0d: %0d cycles from descriptor to command, expected %0d",
                         engine, port, latency, top_in + ENGINE_IDLE_LATENCY + TOP_OUT_LATENCY));
      end

    // command and event of one segment
    for (int engine = 0; engine < ENGINES; engine++) begin
      int port;
      int event_lag;
      port = engine % 2;
      first_connection = connection_id(engine, 72);
      cycles(30);
      first_item = stimulus::segment(first_connection, stimulus::peers[first_connection].seq,
                                     stimulus::peers[first_connection].ack, 16'd2000, TCP_ACK | TCP_FIN, 16'd100,
                                     no_options, 0);
      send(port, first_item);
      wait_connection(first_connection, 500);
      top_in = port == engine / 4 ? TOP_IN_LATENCY : TOP_IN_LATENCY + 1;
      latency = int'(scoreboard::cmd_cycle[first_item.first.tag]
                     - scoreboard::records[first_item.first.tag].first_cycle);
      event_lag = int'(scoreboard::evt_cycle[first_item.first.tag]) - int'(scoreboard::cmd_cycle[first_item.first.tag]);
      check_count += 2;
      if (latency != top_in + ENGINE_IDLE_LATENCY + TOP_OUT_LATENCY)
        fail($sformatf("fin to idle engine %0d port %0d: %0d cycles from descriptor to command, expected %0d", engine,
                       port, latency, top_in + ENGINE_IDLE_LATENCY + TOP_OUT_LATENCY));
      if (event_lag != (engine < 4 ? EVENT_LAG_A : EVENT_LAG_B))
        fail($sformatf("event of engine %0d came %0d cycles after its command, expected %0d", engine, event_lag,
                       engine < 4 ? EVENT_LAG_A : EVENT_LAG_B));
    end

    note($sformatf("idle engine: worst %0d cycles from descriptor to command in the own group", worst_idle));
    for (int k = 0; k <= 8; k++)
      note($sformatf("arrival %0d cycles after the last admission: worst %0d cycles descriptor to command", k,
                     worst[k]));
  endtask
