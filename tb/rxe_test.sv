`timescale 1ns/1ps

module rxe_test (
  input logic clk_core,
  input logic clk_ring,
  output logic rst_core_n,
  output logic rst_ring_n,
  output logic scan_en,
  output logic [rxe_pkg::SCAN_CHAINS-1:0] scan_in
);

  import rxe_pkg::*;
  import rxe_model_pkg::*;
  import rxe_stimulus_pkg::*;
  import rxe_tb_pkg::*;
  import rxe_scoreboard_pkg::*;
  import rxe_test_pkg::*;

  // unloaded latency in core cycles: port to engine in its own group, engine, engine to port
  localparam int TOP_IN_LATENCY = 4;
  localparam int ENGINE_IDLE_LATENCY = 8;
  localparam int ENGINE_LATENCY = 9;
  localparam int TOP_OUT_LATENCY = 3;

  // an event leaves one cycle after its command, two across the spine
  localparam int EVENT_LAG_A = 1;
  localparam int EVENT_LAG_B = 2;

  localparam real RESET_NS = 24.0;
  localparam int RING_TRIES = 400;

  string test_name;
  int unsigned seed;
  bit background_stop;
  int ring_retries;
  option_list_t no_options;

  function automatic void send(int port, desc_item_t item);
    desc_queue[port].push_back(item);
  endfunction

  // a segment without options
  function automatic void push(int port, int connection, logic [31:0] seq, logic [31:0] ack, logic [15:0] wnd,
                               logic [7:0] flags, logic [15:0] pay_len);
    send(port, stimulus::segment(connection, seq, ack, wnd, flags, pay_len, no_options, 0));
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  function automatic void set_ready(int stream, int policy, int percent);
    ready_policy[stream] = policy;
    ready_percent[stream] = percent;
  endfunction

  function automatic void all_ready();
    for (int stream = 0; stream < 3; stream++)
      set_ready(stream, READY_ALWAYS, 100);
  endfunction

  task automatic wait_drivers(int limit);
    longint unsigned start;
    start = core_cycle;
    while (desc_queue[0].size() > 0 || desc_queue[1].size() > 0 || desc_busy[0] || desc_busy[1]) begin
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("descriptors still queued after %0d cycles", limit));
        return;
      end
      cycles(1);
    end
  endtask

  // wait until every output has come, then check that nothing is missing
  task automatic settle(string where);
    longint unsigned start;
    wait_drivers(20000);
    start = core_cycle;
    while (!scoreboard::all_quiet()) begin
      if (core_cycle - last_output_cycle > 600 && core_cycle - start > 600)
        break;
      if (core_cycle - start > 40000)
        break;
      cycles(1);
    end
    scoreboard::drain(where);
    cycles(16);
  endtask

  task automatic wait_connection(int connection, int limit);
    longint unsigned start;
    wait_drivers(limit);
    start = core_cycle;
    while (!scoreboard::connection_quiet(connection)) begin
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("%s still busy after %0d cycles", scoreboard::connection_text(connection), limit));
        scoreboard::drain("busy connection");
        return;
      end
      cycles(1);
    end
  endtask

  task automatic ring_await(int id, output ring_result_t result, input bit may_vanish);
    longint unsigned start;
    start = ring_cycle;
    while (!ring_results.exists(id)) begin
      if (ring_cycle - start > (may_vanish ? 64 : 400)) begin
        if (!may_vanish)
          fail($sformatf("ring packet %0d never came back", id));
        foreach (ring_in_flight[i])
          if (ring_in_flight[i].id == id) begin
            ring_in_flight.delete(i);
            break;
          end
        result.lost = 1'b1;
        result.status = RING_STATUS_OPEN;
        result.length = 0;
        return;
      end
      ring_cycles(1);
    end
    result = ring_results[id];
    ring_results.delete(id);
  endtask

  task automatic wait_ring_idle(int connection);
    longint unsigned start;
    start = core_cycle;
    while (!scoreboard::ring_idle(connection)) begin
      if (core_cycle - start > 20000) begin
        fail($sformatf("ring operation on %s never settled", scoreboard::connection_text(connection)));
        return;
      end
      cycles(1);
    end
  endtask

  // installs, all sent back to back, repeated on retry
  task automatic install_batch(install_t list [$], output int retries);
    install_t todo [$];
    install_t again [$];
    int ids [$];
    ring_result_t result;
    int connection;
    retries = 0;
    todo = list;
    for (int round = 0; round < RING_TRIES && todo.size() > 0; round++) begin
      ids.delete();
      again.delete();
      foreach (todo[i]) begin
        connection = int'(todo[i].connection);
        wait_ring_idle(connection);
        scoreboard::ring_begin(connection, OP_INSTALL, todo[i].ccb, 1'b0, 1'b0, '0);
        ids.push_back(stimulus::ring_post(4'(1 + engine_of(connection)), RING_CCB_INSTALL, 20'(slot_of(connection)),
                                          stimulus::ccb_payload(todo[i].ccb), 6, 0, 1'b0));
      end
      foreach (todo[i]) begin
        connection = int'(todo[i].connection);
        ring_await(ids[i], result, 1'b0);
        if (result.lost) begin
          scoreboard::ring_lost(connection);
          again.push_back(todo[i]);
          continue;
        end
        scoreboard::ring_answered(connection, result.status, '0);
        if (result.status == RING_STATUS_RETRY) begin
          retries++;
          again.push_back(todo[i]);
        end else if (result.status != RING_STATUS_DONE) begin
          fail($sformatf("install on %s answered %0d", scoreboard::connection_text(connection), result.status));
        end
      end
      todo = again;
      if (todo.size() > 0)
        ring_cycles(4);
    end
    if (todo.size() > 0)
      fail($sformatf("%0d installs still answered retry after %0d rounds", todo.size(), RING_TRIES));

    // settled, so that the stimulus can build on the installed values
    foreach (list[i])
      wait_ring_idle(int'(list[i].connection));
  endtask

  task automatic install(int connection, ccb_t ccb);
    install_t list [$];
    int retries;
    list.push_back('{connection: 13'(connection), ccb: ccb});
    install_batch(list, retries);
  endtask

  // a field update, answered done once
  task automatic field_update_call(int connection, logic kind, logic fin, logic [31:0] value, output int retries);
    ring_result_t result;
    int id;
    logic [13:0][31:0] payload;
    retries = 0;
    payload = '0;
    payload[0] = {30'd0, fin, kind};
    payload[1] = value;
    wait_ring_idle(connection);
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      scoreboard::ring_begin(connection, OP_UPDATE, '0, kind, fin, value);
      id = stimulus::ring_post(4'(1 + engine_of(connection)), RING_FIELD_UPDATE, 20'(slot_of(connection)), payload, 2,
                               0, 1'b0);
      ring_await(id, result, 1'b0);
      if (result.lost) begin
        scoreboard::ring_lost(connection);
        return;
      end
      scoreboard::ring_answered(connection, result.status, '0);
      if (result.status == RING_STATUS_DONE)
        return;
      if (result.status != RING_STATUS_RETRY) begin
        fail($sformatf("field update on %s answered %0d", scoreboard::connection_text(connection), result.status));
        return;
      end
      retries++;
    end
    fail($sformatf("field update on %s still answered retry", scoreboard::connection_text(connection)));
  endtask

  // a read answered retry and never repeated leaves its snapshot in the node, where a later read of the same
  // address would find it, so another request is sent first
  task automatic clear_snapshot(int node);
    ring_result_t result;
    ring_await(stimulus::ring_post(4'(node), RING_REG_READ, REG_STATUS, '0, 1, 0, 1'b0), result, 1'b0);
  endtask

  // a ccb read, checked against the scoreboard
  task automatic ccb_read(int connection, output ccb_t value, output int retries);
    ring_result_t result;
    int id;
    retries = 0;
    value = '0;
    wait_ring_idle(connection);
    scoreboard::ring_begin(connection, OP_READ, '0, 1'b0, 1'b0, '0);
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      id = stimulus::ring_post(4'(1 + engine_of(connection)), RING_CCB_READ, 20'(slot_of(connection)), '0, 6, 0, 1'b0);
      ring_await(id, result, 1'b0);
      if (result.lost) begin
        scoreboard::ring_lost(connection);
        return;
      end
      if (result.status == RING_STATUS_RETRY) begin
        retries++;
        continue;
      end
      value = stimulus::ccb_from_result(result);
      scoreboard::ring_answered(connection, result.status, value);
      if (result.status != RING_STATUS_DONE)
        fail($sformatf("CCB read of %s answered %0d", scoreboard::connection_text(connection), result.status));
      return;
    end
    scoreboard::ring_answered(connection, RING_STATUS_ERROR, '0);
    fail($sformatf("CCB read of %s still answered retry", scoreboard::connection_text(connection)));
  endtask

  task automatic ccb_check(int connection);
    ccb_t value;
    int retries;
    ccb_read(connection, value, retries);
  endtask

  // state in the model
  function automatic void expect_state(int connection, logic [3:0] state);
    check_count++;
    if (scoreboard::current_ccb(connection).low.state != state)
      fail($sformatf("model left %s in state %0d, expected %0d", scoreboard::connection_text(connection),
                     scoreboard::current_ccb(connection).low.state, state));
  endfunction

  // registers
  task automatic reg_call(int node, logic [2:0] op, logic [19:0] address, logic [31:0] value,
                          output logic [1:0] status, output logic [31:0] data, output int retries);
    ring_result_t result;
    logic [13:0][31:0] payload;
    payload = '0;
    payload[0] = value;
    retries = 0;
    data = '0;
    status = RING_STATUS_OPEN;
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      ring_await(stimulus::ring_post(4'(node), op, address, payload, 1, 0, 1'b0), result, 1'b0);
      if (result.lost)
        return;
      status = result.status;
      data = result.words[1];
      if (status != RING_STATUS_RETRY)
        return;
      retries++;
    end
  endtask

  task automatic reg_expect(int node, logic [19:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [1:0] status;
    logic [31:0] data;
    int retries;
    reg_call(node, RING_REG_READ, address, '0, status, data, retries);
    check_count++;
    if (status != RING_STATUS_DONE)
      fail($sformatf("read of node %0d register %h answered %0d", node, address, status));
    else if ((data & mask) != expected)
      fail($sformatf("node %0d register %h reads %h, expected %h under mask %h", node, address, data, expected,
                     mask));
  endtask

  task automatic reg_write(int node, logic [19:0] address, logic [31:0] value, logic [1:0] expected);
    logic [1:0] status;
    logic [31:0] data;
    int retries;
    reg_call(node, RING_REG_WRITE, address, value, status, data, retries);
    check_count++;
    if (status != expected)
      fail($sformatf("write of %h to node %0d register %h answered %0d, expected %0d", value, node, address,
                     status, expected));
  endtask

  // the epoch changes only while the engine is quiet, so every segment sees one value
  task automatic set_epoch(int engine, logic [2:0] value);
    reg_write(1 + engine, REG_TS_EPOCH, 32'(value), RING_STATUS_DONE);
    cycles(SETTLE_CYCLES);
    scoreboard::epoch[engine] = value;
    reg_expect(1 + engine, REG_TS_EPOCH, 32'h7, 32'(value));
  endtask

  task automatic wait_engine_ready(int engine);
    logic [1:0] status;
    logic [31:0] data;
    int retries;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_call(1 + engine, RING_REG_READ, REG_STATUS, '0, status, data, retries);
      if (status == RING_STATUS_DONE && data[0])
        return;
    end
    fail($sformatf("engine %0d never reported core ready", engine));
  endtask

  task automatic wait_core_ready();
    for (int engine = 0; engine < ENGINES; engine++)
      wait_engine_ready(engine);
  endtask

  // resets
  task automatic startup();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    all_ready();
    #(60.0);
    scan_loaded = 1'b0;
    rst_ring_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    cycles(4);
  endtask

  task automatic conclude(string where);
    settle(where);
    $display("FIGURE cycles %0d", core_cycle);
    $display("checks %0d, descriptors %0d, %s", check_count, desc_accepted[0] + desc_accepted[1],
             scoreboard::summary());
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d failed checks", error_count);
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

  `include "rxe_test_traffic.svh"
  `include "rxe_test_cases.svh"

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    no_options = '0;
    background_stop = 1'b0;
    ring_retries = 0;
    for (int connection = 0; connection < CONNECTIONS; connection++)
      stimulus::peers[connection] = '0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    scoreboard::initialize();
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    startup();
    case (test_name)
      "workload": test_workload(1'b0);
      "ack_stream": test_workload(1'b1);
      "forwarding": test_forwarding();
      "sequence": test_sequence();
      "options": test_options();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "ring": test_ring();
      "window": test_window();
      "latency": test_latency();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    conclude(test_name);
  end

  // watchdog, about twice the longest run
  initial begin
    #(400_000.0);
    $display("BENCH FAIL: watchdog after 400 us of simulated time in %s", test_name);
    $error("watchdog expired");
    $finish;
  end

endmodule
