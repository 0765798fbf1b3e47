  // steady traffic from the peers of installed connections

  // keep a port saturated until the given cycle
  task automatic feed(int port, longint unsigned stop_cycle, bit acks_only);
    int connection;
    int left;
    left = 0;
    connection = 0;
    while (core_cycle < stop_cycle) begin
      while (desc_queue[port].size() < 3) begin
        if (left == 0) begin
          connection = stimulus::traffic_connection(port);
          left = stimulus::run_length();
        end
        if (scoreboard::pending[connection][port].size() >= DEPTH - 8) begin
          connection = stimulus::traffic_connection(port);
          left = 1;
          continue;
        end
        send(port, stimulus::traffic_segment(connection, acks_only));
        left--;
      end
      cycles(1);
    end
  endtask

  task automatic install_traffic(int ports);
    install_t list [$];
    int retries;
    for (int port = 0; port < ports; port++)
      for (int engine = 0; engine < ENGINES; engine++)
        for (int k = 0; k < 4; k++) begin
          int connection;
          ccb_t ccb;
          connection = connection_id(engine, 16 * port + k);
          ccb = stimulus::random_established();
          stimulus::peer_from_ccb(connection, ccb);
          list.push_back('{connection: 13'(connection), ccb: ccb});
        end
    install_batch(list, retries);
  endtask

  // field updates, installs and reads while segments flow
  task automatic background_ring();
    int connection;
    int retries;
    int choice;
    logic [31:0] value;
    ccb_t ccb;
    while (!background_stop) begin
      choice = random_below(100);
      if (choice < 35) begin
        connection = stimulus::traffic_connection(random_below(2));
        field_update_call(connection, UPDATE_RCV_WND, 1'b0, 32'(random_range(1000, 100000)), retries);
      end else if (choice < 60) begin
        connection = stimulus::traffic_connection(random_below(2));
        value = stimulus::peers[connection].limit + 32'(random_range(1000, 1_000_000));
        field_update_call(connection, UPDATE_SND_NXT, 1'b0, value, retries);
        cycles(SETTLE_CYCLES);
        stimulus::peers[connection].limit = value;
      end else if (choice < 85) begin
        connection = connection_id(random_below(ENGINES), 200 + random_below(8));
        ccb = stimulus::random_established();
        install(connection, ccb);
      end else if (choice < 92) begin
        connection = connection_id(random_below(ENGINES), 200 + random_below(8));
        ccb_read(connection, ccb, retries);
      end else begin
        connection = stimulus::traffic_connection(random_below(2));
        ccb_read(connection, ccb, retries);
      end
      ring_retries += retries;
      cycles(random_range(0, 40));
    end
  endtask

  task automatic measure(string name, int warmup, int window);
    longint unsigned start_count;
    longint unsigned start_cycle;
    real start_ns;
    real rate;
    cycles(warmup);
    start_count = desc_accepted[0] + desc_accepted[1];
    start_cycle = core_cycle;
    start_ns = $realtime;
    cycles(window);
    rate = real'(desc_accepted[0] + desc_accepted[1] - start_count) * 1000.0
           / (real'(core_cycle - start_cycle) * period_ns);
    $display("FIGURE %s %0.0f", name, rate);
    $display("FIGURE measure_start_ns %0.0f", start_ns);
    $display("FIGURE measure_end_ns %0.0f", $realtime);
  endtask
