class scoreboard;

  static ccb_t base [CONNECTIONS];
  static hypothesis_t hypotheses [CONNECTIONS][$];
  static int pending [CONNECTIONS][2][$];
  static ring_op_t ring_op [CONNECTIONS];
  static int settling [$];
  static record_t records [TAGS];
  static bit tag_sent [TAGS];
  static int order_list [8][2][$];
  static logic [2:0] epoch [8];
  static int unsigned seg_count [8];
  static int unsigned drop_count [8];
  static longint unsigned cmd_cycle [TAGS];
  static longint unsigned evt_cycle [TAGS];
  static int unsigned outstanding = 0;
  static int unsigned opcode_count [8];
  static int unsigned code_count [16];
  static hypothesis_t explored [$];

  static function int connection_of(desc_t first);
    return int'({first.engine, first.slot});
  endfunction

  static function string connection_text(int connection);
    return $sformatf("engine %0d slot %0d", connection >> 10, connection & 1023);
  endfunction

  static function hypothesis_t fresh(ccb_t ccb);
    hypothesis_t hypothesis;
    hypothesis.ccb = ccb;
    hypothesis.consumed[0] = 0;
    hypothesis.consumed[1] = 0;
    hypothesis.steps = 0;
    hypothesis.ring_applied = 1'b0;
    hypothesis.capture = '0;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < DEPTH; i++)
        hypothesis.predictions[p][i] = '0;
    return hypothesis;
  endfunction

  static function void activate(int connection);
    if (hypotheses[connection].size() == 0)
      hypotheses[connection].push_back(fresh(base[connection]));
  endfunction

  static function void deactivate(int connection);
    if (hypotheses[connection].size() == 1 && pending[connection][0].size() == 0 && pending[connection][1].size() == 0
        && ring_op[connection].kind == OP_NONE) begin
      base[connection] = hypotheses[connection][0].ccb;
      hypotheses[connection].delete();
    end
  endfunction

  // state between operations, exact only when the connection is quiet
  static function ccb_t current_ccb(int connection);
    if (hypotheses[connection].size() > 0)
      return hypotheses[connection][0].ccb;
    return base[connection];
  endfunction

  static function bit connection_quiet(int connection);
    return hypotheses[connection].size() == 0;
  endfunction

  static function bit ring_idle(int connection);
    return ring_op[connection].kind == OP_NONE;
  endfunction

  static function bit all_quiet();
    return outstanding == 0 && settling.size() == 0;
  endfunction

  // core reset: every ccb is scrubbed and everything in flight is lost
  static function void flush();
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      base[connection] = '0;
      hypotheses[connection].delete();
      pending[connection][0].delete();
      pending[connection][1].delete();
      ring_op[connection] = '0;
    end
    for (int tag = 0; tag < TAGS; tag++)
      if (tag_sent[tag]) begin
        tag_sent[tag] = 1'b0;
        tag_busy[tag] = 1'b0;
      end
    for (int e = 0; e < 8; e++) begin
      order_list[e][0].delete();
      order_list[e][1].delete();
      epoch[e] = '0;
      seg_count[e] = 0;
      drop_count[e] = 0;
    end
    settling.delete();
    outstanding = 0;
  endfunction

  static function void initialize();
    foreach (opcode_count[i])
      opcode_count[i] = 0;
    foreach (code_count[i])
      code_count[i] = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_sent[tag] = 1'b0;
      tag_busy[tag] = 1'b0;
      records[tag] = '0;
      cmd_cycle[tag] = 0;
      evt_cycle[tag] = 0;
    end
    flush();
  endfunction

  // descriptor accepted at a port
  static function void descriptor_sent(int port, desc_t first, desc_ext_t ext, longint unsigned first_cycle);
    int tag;
    int connection;
    tag = int'(first.tag);
    connection = connection_of(first);
    if (!tag_busy[tag] || tag_sent[tag])
      fail($sformatf("testbench sent tag %0d twice", tag));
    if (pending[connection][port].size() >= DEPTH) begin
      fail($sformatf("testbench has more than %0d descriptors outstanding on %s", DEPTH,
                     connection_text(connection)));
      return;
    end
    records[tag].first = first;
    records[tag].ext = has_ext(first) ? ext : '0;
    records[tag].port = 1'(port);
    records[tag].first_cycle = first_cycle;
    tag_sent[tag] = 1'b1;
    cmd_cycle[tag] = 0;
    evt_cycle[tag] = 0;
    activate(connection);
    pending[connection][port].push_back(tag);
    order_list[first.engine][port].push_back(tag);
    outstanding++;
  endfunction

  // one step of a hypothesis
  static function hypothesis_t step_descriptor(hypothesis_t hypothesis, int connection, int port);
    int index;
    int tag;
    logic [2:0] engine;
    result_t result;
    index = hypothesis.consumed[port];
    tag = pending[connection][port][index];
    engine = 3'(connection >> 10);
    result = process_segment(hypothesis.ccb, records[tag].first, records[tag].ext, epoch[engine], engine);
    hypothesis.ccb = result.ccb;
    hypothesis.predictions[port][index].cmd_valid = result.cmd_valid;
    hypothesis.predictions[port][index].cmd_seen = 1'b0;
    hypothesis.predictions[port][index].cmd = result.cmd;
    hypothesis.predictions[port][index].evt_valid = result.evt_valid;
    hypothesis.predictions[port][index].evt_seen = 1'b0;
    hypothesis.predictions[port][index].evt = result.evt;
    hypothesis.predictions[port][index].order = 32'(hypothesis.steps);
    hypothesis.steps++;
    hypothesis.consumed[port]++;
    return hypothesis;
  endfunction

  static function hypothesis_t step_ring(hypothesis_t hypothesis, int connection);
    case (ring_op[connection].kind)
      OP_INSTALL: hypothesis.ccb = ring_op[connection].install;
      OP_UPDATE: hypothesis.ccb = field_update(hypothesis.ccb, ring_op[connection].update_kind,
                                               ring_op[connection].update_fin,
                                      ring_op[connection].value);
      OP_READ: hypothesis.capture = hypothesis.ccb;
      default: ;
    endcase
    hypothesis.ring_applied = 1'b1;
    return hypothesis;
  endfunction

  static function string kind_name(int kind);
    return kind == KIND_CMD ? "command" : "event";
  endfunction

  static function bit output_open(prediction_t prediction, int kind);
    if (kind == KIND_CMD)
      return prediction.cmd_valid && !prediction.cmd_seen;
    if (kind == KIND_EVT)
      return prediction.evt_valid && !prediction.evt_seen;
    return 1'b0;
  endfunction

  static function bit complete(prediction_t prediction);
    return !output_open(prediction, KIND_CMD) && !output_open(prediction, KIND_EVT);
  endfunction

  // an earlier operation of the connection still owes an output on this stream
  static function bit stream_blocked(hypothesis_t hypothesis, int kind, logic [31:0] earlier_than);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < hypothesis.consumed[p]; i++)
        if (hypothesis.predictions[p][i].order < earlier_than && output_open(hypothesis.predictions[p][i], kind))
          return 1'b1;
    return 1'b0;
  endfunction

  // a descriptor that reached the engine after the operation had settled comes after it
  static function bit may_step(hypothesis_t hypothesis, int connection, int port, int mode, longint unsigned limit);
    int tag;
    if (hypothesis.consumed[port] >= pending[connection][port].size())
      return 1'b0;
    tag = pending[connection][port][hypothesis.consumed[port]];
    if (mode == MODE_READ && records[tag].first_cycle >= limit)
      return 1'b0;
    if (ring_op[connection].kind inside {OP_INSTALL,
                                         OP_UPDATE} && ring_op[connection].done && !hypothesis.ring_applied
        && records[tag].first_cycle >= ring_op[connection].deadline)
      return 1'b0;
    return 1'b1;
  endfunction

  // every order of processing that reaches the point asked for, into explored
  static function bit explore(int connection, int mode, int port, int index, int kind, longint unsigned limit);
    hypothesis_t work [$];
    hypothesis_t hypothesis;
    hypothesis_t next;
    bit op_open;
    explored.delete();
    work = hypotheses[connection];
    while (work.size() > 0) begin
      if (work.size() + explored.size() > WORK_LIMIT) begin
        fail($sformatf("testbench cannot follow the orders of %s", connection_text(connection)));
        return 1'b0;
      end
      hypothesis = work.pop_back();
      op_open = ring_op[connection].kind != OP_NONE && !hypothesis.ring_applied;

      // done
      if (mode == MODE_TARGET && hypothesis.consumed[port] > index) begin
        explored.push_back(hypothesis);
        continue;
      end
      if (mode == MODE_ALL && hypothesis.consumed[0] == pending[connection][0].size()
          && hypothesis.consumed[1] == pending[connection][1].size()) begin
        if (op_open && ring_op[connection].done && ring_op[connection].kind != OP_READ)
          hypothesis = step_ring(hypothesis, connection);
        explored.push_back(hypothesis);
        continue;
      end
      if (mode == MODE_READ) begin
        if (hypothesis.ring_applied) begin
          explored.push_back(hypothesis);
          continue;
        end
        explored.push_back(step_ring(hypothesis, connection));
      end

      // ring operation next
      if (op_open && mode != MODE_READ)
        work.push_back(step_ring(hypothesis, connection));

      // a descriptor next
      for (int p = 0; p < 2; p++) begin
        if (mode == MODE_TARGET && p == port && hypothesis.consumed[p] > index)
          continue;
        if (!may_step(hypothesis, connection, p, mode, limit))
          continue;
        next = step_descriptor(hypothesis, connection, p);
        if (kind != KIND_NONE && !(p == port && next.consumed[p] == index + 1)
            && output_open(next.predictions[p][next.consumed[p] - 1], kind))
          continue;
        work.push_back(next);
      end
    end
    return 1'b1;
  endfunction

  static function bit same(hypothesis_t a, hypothesis_t b, bit ring_ccb_only);
    if (a.consumed[0] != b.consumed[0] || a.consumed[1] != b.consumed[1] || a.steps != b.steps)
      return 1'b0;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < a.consumed[p]; i++)
        if (a.predictions[p][i] != b.predictions[p][i])
          return 1'b0;
    if (ring_ccb_only)
      return 1'b1;
    return a.ccb == b.ccb && a.ring_applied == b.ring_applied && (!a.ring_applied || a.capture == b.capture);
  endfunction

  // drop repeats, and an applied update that the pending one already covers
  static function void reduce(int connection, hypothesis_t list [$]);
    hypothesis_t kept [$];
    bit drop;
    foreach (list[i]) begin
      drop = 1'b0;
      foreach (kept[k])
        if (same(list[i], kept[k], 1'b0))
          drop = 1'b1;
      if (!drop)
        kept.push_back(list[i]);
    end
    if (ring_op[connection].kind inside {OP_INSTALL, OP_UPDATE}) begin
      for (int i = kept.size() - 1; i >= 0; i--) begin
        if (!kept[i].ring_applied)
          continue;
        foreach (kept[k])
          if (!kept[k].ring_applied && same(kept[i], kept[k], 1'b1) && step_ring(kept[k],
                                                                                 connection).ccb == kept[i].ccb) begin
            kept.delete(i);
            break;
          end
      end
    end
    if (kept.size() > HYPOTHESES) begin
      fail($sformatf("testbench holds %0d possible orders for %s", kept.size(), connection_text(connection)));
      kept = kept[0:HYPOTHESES-1];
    end
    hypotheses[connection] = kept;

    // an operation that every hypothesis has applied is closed
    if (ring_op[connection].kind inside {OP_INSTALL, OP_UPDATE} && ring_op[connection].done) begin
      bit everywhere;
      everywhere = 1'b1;
      for (int k = 0; k < hypotheses[connection].size(); k++)
        if (!hypotheses[connection][k].ring_applied)
          everywhere = 1'b0;
      if (everywhere)
        close_ring(connection);
    end
  endfunction

  static function void close_ring(int connection);
    ring_op[connection] = '0;
    for (int k = 0; k < hypotheses[connection].size(); k++) begin
      hypotheses[connection][k].ring_applied = 1'b0;
      hypotheses[connection][k].capture = '0;
    end
  endfunction

  // retire descriptors that every hypothesis has finished
  static function void retire(int connection);
    for (int p = 0; p < 2; p++) begin
      while (pending[connection][p].size() > 0) begin
        int tag;
        logic [2:0] engine;
        bit finished;
        finished = 1'b1;
        for (int k = 0; k < hypotheses[connection].size(); k++)
          if (hypotheses[connection][k].consumed[p] == 0 || !complete(hypotheses[connection][k].predictions[p][0]))
            finished = 1'b0;
        if (!finished)
          break;
        tag = pending[connection][p].pop_front();
        for (int k = 0; k < hypotheses[connection].size(); k++) begin
          for (int i = 0; i < DEPTH - 1; i++)
            hypotheses[connection][k].predictions[p][i] = hypotheses[connection][k].predictions[p][i + 1];
          hypotheses[connection][k].predictions[p][DEPTH - 1] = '0;
          hypotheses[connection][k].consumed[p]--;
        end
        engine = records[tag].first.engine;
        seg_count[engine]++;
        for (int i = 0; i < order_list[engine][p].size(); i++)
          if (order_list[engine][p][i] == tag) begin
            order_list[engine][p].delete(i);
            break;
          end
        tag_sent[tag] = 1'b0;
        tag_busy[tag] = 1'b0;
        outstanding--;
      end
    end
    deactivate(connection);
  endfunction

  static function int position(int connection, int port, int tag);
    for (int i = 0; i < pending[connection][port].size(); i++)
      if (pending[connection][port][i] == tag)
        return i;
    return -1;
  endfunction

  // descriptors of other connections that came earlier on the same engine and port
  static function void order_walk(int tag, int kind);
    int engine;
    int port;
    int connection;
    engine = int'(records[tag].first.engine);
    port = int'(records[tag].port);
    connection = connection_of(records[tag].first);
    for (int k = 0; k < order_list[engine][port].size(); k++) begin
      int earlier;
      int earlier_connection;
      int index;
      bit settled;
      hypothesis_t kept [$];
      earlier = order_list[engine][port][k];
      if (earlier == tag)
        break;
      earlier_connection = connection_of(records[earlier].first);
      if (earlier_connection == connection)
        continue;
      index = position(earlier_connection, port, earlier);

      // quick path when every hypothesis has processed it and owes nothing here
      settled = 1'b1;
      for (int h = 0; h < hypotheses[earlier_connection].size(); h++)
        if (hypotheses[earlier_connection][h].consumed[port] <= index
            || output_open(hypotheses[earlier_connection][h].predictions[port][index], kind))
          settled = 1'b0;
      if (settled)
        continue;

      if (!explore(earlier_connection, MODE_TARGET, port, index, KIND_NONE, 0))
        continue;
      foreach (explored[h])
        if (!output_open(explored[h].predictions[port][index], kind))
          kept.push_back(explored[h]);
      if (kept.size() == 0) begin
        fail($sformatf("%s of tag %0d came before that of tag %0d, both from port %0d to engine %0d",
                       kind_name(kind), tag, earlier, port, engine));
        kept = explored;
        foreach (kept[h]) begin
          kept[h].predictions[port][index].cmd_seen = 1'b1;
          kept[h].predictions[port][index].evt_seen = 1'b1;
        end
      end
      reduce(earlier_connection, kept);
    end
  endfunction

  // a command or event from the design
  static function void observe(int kind, int stream, logic [159:0] data);
    cmd_t command;
    evt_t event_word;
    int tag;
    int connection;
    int port;
    int index;
    int best;
    int best_score;
    hypothesis_t survivors [$];
    string name;

    command = cmd_t'(data);
    event_word = evt_t'(data[63:0]);
    tag = kind == KIND_CMD ? int'(command.tag) : int'(event_word.tag);
    name = kind == KIND_CMD ? $sformatf("command on cmd%0d", stream) : kind_name(kind);
    check_count++;

    if (!tag_sent[tag]) begin
      fail($sformatf("%s with no descriptor outstanding: %s", name,
                     kind == KIND_CMD ? cmd_text(command) : evt_text(event_word)));
      return;
    end
    connection = connection_of(records[tag].first);
    port = int'(records[tag].port);
    index = position(connection, port, tag);
    if (kind == KIND_CMD) begin
      cmd_cycle[tag] = core_cycle;
      opcode_count[command.opcode]++;
      if (stream != int'(records[tag].first.engine >= 3'd4))
        fail($sformatf("command for engine %0d appeared on cmd%0d", records[tag].first.engine, stream));
      if (command.opcode == CMD_DROP)
        drop_count[records[tag].first.engine]++;
    end else begin
      evt_cycle[tag] = core_cycle;
      code_count[event_word.code]++;
    end

    order_walk(tag, kind);
    if (!explore(connection, MODE_TARGET, port, index, kind, 0))
      return;

    foreach (explored[h]) begin
      prediction_t prediction;
      prediction = explored[h].predictions[port][index];
      if (!output_open(prediction, kind) || stream_blocked(explored[h], kind, prediction.order))
        continue;
      if (kind == KIND_CMD && prediction.cmd != command)
        continue;
      if (kind == KIND_EVT && prediction.evt != event_word)
        continue;
      survivors.push_back(explored[h]);
      if (kind == KIND_CMD)
        survivors[$].predictions[port][index].cmd_seen = 1'b1;
      else
        survivors[$].predictions[port][index].evt_seen = 1'b1;
    end

    if (survivors.size() == 0) begin
      // report against the nearest prediction, then follow it
      if (!explore(connection, MODE_TARGET, port, index, KIND_NONE, 0) || explored.size() == 0)
        return;
      best = 0;
      best_score = 1000;
      foreach (explored[h]) begin
        prediction_t prediction;
        int score;
        prediction = explored[h].predictions[port][index];
        score = 0;
        if (!output_open(prediction, kind))
          score = 500;
        else if (kind == KIND_CMD)
          score = $countones(prediction.cmd ^ command);
        else
          score = $countones(prediction.evt ^ event_word);
        if (stream_blocked(explored[h], kind, prediction.order))
          score += 200;
        if (score < best_score) begin
          best_score = score;
          best = h;
        end
      end
      explain(kind, name, explored[best], connection, port, index, command, event_word);
      if (explored.size() > 0) begin
        survivors.push_back(explored[best]);
        if (kind == KIND_CMD)
          survivors[0].predictions[port][index].cmd_seen = 1'b1;
        else
          survivors[0].predictions[port][index].evt_seen = 1'b1;
      end
    end
    reduce(connection, survivors);
    retire(connection);
  endfunction

  static function void explain(int kind, string name, hypothesis_t hypothesis, int connection, int port, int index,
                               cmd_t command, evt_t event_word);
    prediction_t prediction;
    int tag;
    tag = pending[connection][port][index];
    prediction = hypothesis.predictions[port][index];
    if (kind == KIND_CMD && !prediction.cmd_valid)
      fail($sformatf("extra %s for %s: %s, the model gives no command", name,
                     desc_text(records[tag].first), cmd_text(command)));
    else if (kind == KIND_EVT && !prediction.evt_valid)
      fail($sformatf("extra %s for %s: %s, the model gives no event", name,
                     desc_text(records[tag].first), evt_text(event_word)));
    else if (kind == KIND_CMD && prediction.cmd_seen)
      fail($sformatf("second %s for %s: %s", name, desc_text(records[tag].first), cmd_text(command)));
    else if (kind == KIND_EVT && prediction.evt_seen)
      fail($sformatf("second %s for %s: %s", name, desc_text(records[tag].first), evt_text(event_word)));
    else if (stream_blocked(hypothesis, kind, prediction.order))
      fail($sformatf("%s for %s came while the %s of an earlier descriptor of the connection was still missing",
                     name, desc_text(records[tag].first), kind_name(kind)));
    else if (kind == KIND_CMD)
      fail($sformatf("%s mismatch for %s, fields got/expected:%s", name, desc_text(records[tag].first),
                     cmd_difference(command, prediction.cmd)));
    else
      fail($sformatf("%s mismatch for %s, fields got/expected:%s", name, desc_text(records[tag].first),
                     evt_difference(event_word, prediction.evt)));
  endfunction

  static function string summary();
    string commands;
    commands = $sformatf("commands: deliver %0d, ack %0d, update %0d, rst %0d, drop %0d", opcode_count[CMD_DELIVER],
                         opcode_count[CMD_ACK], opcode_count[CMD_UPDATE], opcode_count[CMD_RST],
                         opcode_count[CMD_DROP]);
    return {commands, $sformatf("; events: established %0d, peer reset %0d, syn reset %0d, state %0d, punt %0d",
                                code_count[EVT_ESTABLISHED], code_count[EVT_PEER_RESET], code_count[EVT_SYN_RESET],
                                code_count[EVT_STATE], code_count[EVT_PUNT])};
  endfunction

  // ring operations on a ccb
  static function void ring_begin(int connection, int kind, ccb_t install, logic update_kind, logic update_fin,
                                  logic [31:0] value);
    if (ring_op[connection].kind != OP_NONE) begin
      fail($sformatf("testbench overlapped ring operations on %s", connection_text(connection)));
      return;
    end
    activate(connection);
    ring_op[connection] = '0;
    ring_op[connection].kind = 2'(kind);
    ring_op[connection].install = install;
    ring_op[connection].update_kind = update_kind;
    ring_op[connection].update_fin = update_fin;
    ring_op[connection].value = value;
    for (int k = 0; k < hypotheses[connection].size(); k++) begin
      hypotheses[connection][k].ring_applied = 1'b0;
      hypotheses[connection][k].capture = '0;
    end
  endfunction

  // status from the trailer; read data is the ccb for a read
  static function void ring_answered(int connection, logic [1:0] status, ccb_t data);
    hypothesis_t kept [$];
    if (ring_op[connection].kind == OP_NONE)
      return;

    if (ring_op[connection].kind == OP_READ) begin
      if (status == RING_STATUS_RETRY)
        return;
      if (status != RING_STATUS_DONE) begin
        close_ring(connection);
        reduce(connection, hypotheses[connection]);
        deactivate(connection);
        return;
      end
      if (!explore(connection, MODE_READ, 0, 0, KIND_NONE, core_cycle))
        return;
      foreach (explored[h])
        if (explored[h].capture == data)
          kept.push_back(explored[h]);
      if (kept.size() == 0) begin
        fail($sformatf("CCB read of %s returned %s, expected %s", connection_text(connection), ccb_text(data),
                       ccb_text(explored.size() > 0 ? explored[0].capture : current_ccb(connection))));
        kept = hypotheses[connection];
      end
      hypotheses[connection] = kept;
      close_ring(connection);
      reduce(connection, hypotheses[connection]);
      deactivate(connection);
      return;
    end

    if (status == RING_STATUS_DONE) begin
      ring_op[connection].done = 1'b1;
      ring_op[connection].deadline = 64'(core_cycle + SETTLE_CYCLES);
      settling.push_back(connection);
      reduce(connection, hypotheses[connection]);
      return;
    end

    // retry, error or untouched: no effect allowed
    for (int k = 0; k < hypotheses[connection].size(); k++)
      if (!hypotheses[connection][k].ring_applied)
        kept.push_back(hypotheses[connection][k]);
    if (kept.size() == 0) begin
      fail($sformatf("a ring request on %s answered with status %0d took effect", connection_text(connection),
                     status));
      kept = hypotheses[connection];
    end
    hypotheses[connection] = kept;
    close_ring(connection);
    reduce(connection, hypotheses[connection]);
    deactivate(connection);
  endfunction

  // response lost to a ring reset: it may or may not have been carried out
  static function void ring_lost(int connection);
    hypothesis_t both [$];
    if (ring_op[connection].kind == OP_NONE)
      return;
    if (ring_op[connection].kind != OP_READ) begin
      for (int k = 0; k < hypotheses[connection].size(); k++) begin
        both.push_back(hypotheses[connection][k]);
        if (!hypotheses[connection][k].ring_applied)
          both.push_back(step_ring(hypotheses[connection][k], connection));
      end
      hypotheses[connection] = both;
    end
    close_ring(connection);
    reduce(connection, hypotheses[connection]);
    deactivate(connection);
  endfunction

  // answered done, then dropped by a reset before the core took it
  static function void ring_dropped(int connection);
    hypothesis_t kept [$];
    if (ring_op[connection].kind == OP_NONE) begin
      fail($sformatf("no ring request open on %s to be dropped", connection_text(connection)));
      return;
    end
    for (int k = 0; k < hypotheses[connection].size(); k++)
      if (!hypotheses[connection][k].ring_applied)
        kept.push_back(hypotheses[connection][k]);
    if (kept.size() == 0) begin
      fail($sformatf("a ring request on %s took effect before the reset that drops it", connection_text(connection)));
      kept = hypotheses[connection];
    end
    hypotheses[connection] = kept;
    close_ring(connection);
    reduce(connection, hypotheses[connection]);
    deactivate(connection);
  endfunction

  // close settled operations once nothing that might precede them is left unplaced
  static function void settle_tick();
    for (int i = settling.size() - 1; i >= 0; i--) begin
      int connection;
      bit open;
      connection = settling[i];
      if (ring_op[connection].kind == OP_NONE || !ring_op[connection].done) begin
        settling.delete(i);
        continue;
      end
      if (core_cycle < ring_op[connection].deadline)
        continue;
      open = 1'b0;
      for (int k = 0; k < hypotheses[connection].size(); k++)
        for (int p = 0; p < 2; p++) begin
          int next;
          next = hypotheses[connection][k].consumed[p];
          if (next < pending[connection][p].size()
              && records[pending[connection][p][next]].first_cycle < ring_op[connection].deadline)
            open = 1'b1;
        end
      if (open)
        continue;
      for (int k = 0; k < hypotheses[connection].size(); k++)
        if (!hypotheses[connection][k].ring_applied)
          hypotheses[connection][k] = step_ring(hypotheses[connection][k], connection);
      close_ring(connection);
      reduce(connection, hypotheses[connection]);
      deactivate(connection);
      settling.delete(i);
    end
  endfunction

  // end of traffic: every output that some order predicts must have been seen
  static function void drain(string where);
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      hypothesis_t kept [$];
      if (hypotheses[connection].size() == 0)
        continue;
      if (ring_op[connection].kind != OP_NONE && !ring_op[connection].done) begin
        fail($sformatf("%s: ring operation on %s never answered", where, connection_text(connection)));
        close_ring(connection);
      end
      if (!explore(connection, MODE_ALL, 0, 0, KIND_NONE, 0))
        continue;
      foreach (explored[h]) begin
        bit whole;
        whole = 1'b1;
        for (int p = 0; p < 2; p++)
          for (int i = 0; i < explored[h].consumed[p]; i++)
            if (!complete(explored[h].predictions[p][i]))
              whole = 1'b0;
        if (whole)
          kept.push_back(explored[h]);
      end
      if (kept.size() == 0 && explored.size() > 0) begin
        for (int p = 0; p < 2; p++)
          for (int i = 0; i < explored[0].consumed[p]; i++)
            if (!complete(explored[0].predictions[p][i])) begin
              prediction_t prediction;
              prediction = explored[0].predictions[p][i];
              fail($sformatf("%s: missing %s for %s, expected %s", where,
                             kind_name(output_open(prediction, KIND_CMD) ? KIND_CMD : KIND_EVT),
                             desc_text(records[pending[connection][p][i]].first),
                             output_open(prediction, KIND_CMD) ? cmd_text(prediction.cmd)
                                                               : evt_text(prediction.evt)));
              explored[0].predictions[p][i].cmd_seen = 1'b1;
              explored[0].predictions[p][i].evt_seen = 1'b1;
            end
        kept.push_back(explored[0]);
      end
      if (ring_op[connection].kind != OP_NONE)
        close_ring(connection);
      reduce(connection, kept);
      retire(connection);
    end
    settling.delete();
  endfunction

endclass
