package rxe_model_pkg;

  import rxe_pkg::*;

  typedef struct packed {
    logic mss_present;
    logic [15:0] mss;
    logic ws_present;
    logic [3:0] ws;
    logic sack_permitted;
    logic ts_present;
    logic [31:0] tsval;
  } options_t;

  typedef struct packed {
    logic cmd_valid;
    cmd_t cmd;
    logic evt_valid;
    evt_t evt;
    ccb_t ccb;
  } result_t;

  localparam int MAX_OPTIONS = 8;
  localparam int TS_RECENT_EPOCHS = 3;
  localparam logic [29:0] RCV_WND_MAX = 30'h3fffffff;

  // sequence comparison
  function automatic logic seq_lt(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic logic seq_le(logic [31:0] a, logic [31:0] b);
    return a == b || seq_lt(a, b);
  endfunction

  function automatic logic [31:0] segment_length(desc_t first);
    return 32'(first.pay_len) + 32'(first.flags[FLAG_SYN]) + 32'(first.flags[FLAG_FIN]);
  endfunction

  function automatic logic ts_recent_valid(ccb_t ccb, logic [2:0] epoch);
    logic [2:0] age;
    age = epoch - ccb.low.ts_epoch;
    return int'(age) < TS_RECENT_EPOCHS;
  endfunction

  // option parser
  function automatic logic [7:0] option_byte(desc_t first, desc_ext_t ext, int index);
    if (index < OPT_BYTES_FIRST)
      return first.opt[index];
    return ext.opt[index - OPT_BYTES_FIRST];
  endfunction

  function automatic options_t parse_options(desc_t first, desc_ext_t ext);
    options_t options;
    int limit;
    int offset;
    int count;
    int length;
    logic [7:0] kind;
    logic [7:0] shift;
    logic seen_mss;
    logic seen_ws;
    logic seen_sack;
    logic seen_ts;

    options = '0;
    seen_mss = 1'b0;
    seen_ws = 1'b0;
    seen_sack = 1'b0;
    seen_ts = 1'b0;

    // an opt_len above 40 is walked as 40, the bytes that exist
    limit = int'(first.opt_len);
    if (limit > OPT_BYTES)
      limit = OPT_BYTES;

    offset = 0;
    count = 0;
    while (offset < limit && count < MAX_OPTIONS) begin
      kind = option_byte(first, ext, offset);
      if (kind == 8'd0)
        break;

      // every option walked counts toward the limit, kind 1 and unknown kinds included
      count++;

      if (kind == 8'd1) begin
        offset++;
        continue;
      end

      // a kind in the last byte has no length byte, so the walk ends
      if (offset + 1 >= limit)
        break;
      length = int'(option_byte(first, ext, offset + 1));
      if (length < 2 || offset + length > limit)
        break;

      // only the first option of a kind is looked at, even when its length is wrong
      case (kind)
        8'd2: begin
          if (!seen_mss && length == 4) begin
            options.mss_present = 1'b1;
            options.mss = {option_byte(first, ext, offset + 2), option_byte(first, ext, offset + 3)};
          end
          seen_mss = 1'b1;
        end
        8'd3: begin
          if (!seen_ws && length == 3) begin
            shift = option_byte(first, ext, offset + 2);
            options.ws_present = 1'b1;
            options.ws = shift > 8'd14 ? 4'd14 : shift[3:0];
          end
          seen_ws = 1'b1;
        end
        8'd4: begin
          if (!seen_sack && length == 2)
            options.sack_permitted = 1'b1;
          seen_sack = 1'b1;
        end
        8'd8: begin
          if (!seen_ts && length == 10) begin
            options.ts_present = 1'b1;
            options.tsval = {option_byte(first, ext, offset + 2), option_byte(first, ext, offset + 3),
                             option_byte(first, ext, offset + 4), option_byte(first, ext, offset + 5)};
          end
          seen_ts = 1'b1;
        end
        default: ;
      endcase

      offset += length;
    end

    return options;
  endfunction

  // command and event builders
  function automatic cmd_t command_from_ccb(ccb_t ccb, desc_t first, logic [2:0] engine, logic [2:0] opcode,
                                            logic fin, logic peer_update);
    cmd_t command;
    logic [29:0] scaled;

    command = '0;
    command.opcode = opcode;
    command.engine = engine;
    command.slot = first.slot;
    command.tag = first.tag;
    command.fin = fin;
    command.psh = opcode == CMD_DELIVER ? first.flags[FLAG_PSH] : 1'b0;
    command.ts_valid = ccb.low.ts_ok;
    command.peer_update = peer_update;
    command.ack_no = ccb.high.rcv_nxt;

    scaled = ccb.low.rcv_wnd >> ccb.low.rcv_scale;
    command.window = scaled > 30'd65535 ? 16'hffff : scaled[15:0];

    command.tsecr = ccb.high.ts_recent;
    command.peer_ack = ccb.high.snd_una;
    command.peer_wnd = ccb.low.snd_wnd;
    return command;
  endfunction

  function automatic cmd_t command_rst(desc_t first, logic [2:0] engine, logic [31:0] sequence_number,
                                       logic [31:0] acknowledgement);
    cmd_t command;
    command = '0;
    command.opcode = CMD_RST;
    command.engine = engine;
    command.slot = first.slot;
    command.tag = first.tag;
    command.ack_no = acknowledgement;
    command.peer_ack = sequence_number;
    return command;
  endfunction

  function automatic cmd_t command_drop(desc_t first, logic [2:0] engine);
    cmd_t command;
    command = '0;
    command.opcode = CMD_DROP;
    command.engine = engine;
    command.slot = first.slot;
    command.tag = first.tag;
    return command;
  endfunction

  function automatic evt_t event_for(logic [3:0] code, ccb_t ccb, desc_t first, logic [2:0] engine,
                                     logic [30:0] info);
    evt_t event_word;
    event_word.code = code;
    event_word.engine = engine;
    event_word.slot = first.slot;
    event_word.state = ccb.low.state;
    event_word.tag = first.tag;
    event_word.info = info;
    return event_word;
  endfunction

  function automatic logic [30:0] established_info(ccb_t ccb, options_t options);
    logic [30:0] info;
    info = '0;
    info[15:0] = options.mss_present ? options.mss : 16'd0;
    info[19:16] = ccb.low.snd_scale;
    info[20] = ccb.low.ws_ok;
    info[21] = ccb.low.sack_ok;
    info[22] = ccb.low.ts_ok;
    return info;
  endfunction

  function automatic result_t with_command(ccb_t ccb, cmd_t command);
    result_t result;
    result = '0;
    result.ccb = ccb;
    result.cmd_valid = 1'b1;
    result.cmd = command;
    return result;
  endfunction

  // punt
  function automatic logic punted(ccb_t ccb, desc_t first);
    logic [3:0] state;
    state = ccb.low.state;
    if (state == ST_CLOSED || state == ST_LISTEN || state > ST_TIME_WAIT)
      return 1'b1;
    return state == ST_SYN_SENT && first.flags[FLAG_SYN] && !first.flags[FLAG_ACK];
  endfunction

  function automatic result_t punt(ccb_t ccb, desc_t first, logic [2:0] engine);
    result_t result;
    result = '0;
    result.ccb = ccb;
    result.evt_valid = 1'b1;
    result.evt = event_for(EVT_PUNT, ccb, first, engine, first.seq[30:0]);
    return result;
  endfunction

  // syn-sent
  function automatic result_t syn_sent(ccb_t ccb, desc_t first, options_t options, logic [2:0] epoch,
                                       logic [2:0] engine);
    result_t result;
    ccb_t next;
    logic ack;
    logic rst;
    logic syn;
    logic acceptable;

    ack = first.flags[FLAG_ACK];
    rst = first.flags[FLAG_RST];
    syn = first.flags[FLAG_SYN];
    acceptable = ack && seq_lt(ccb.high.snd_una, first.ack) && seq_le(first.ack, ccb.high.snd_nxt);

    // unacceptable ack
    if (ack && !acceptable) begin
      if (rst)
        return with_command(ccb, command_drop(first, engine));
      return with_command(ccb, command_rst(first, engine, first.ack, first.seq + segment_length(first)));
    end

    // reset
    if (rst) begin
      if (!acceptable)
        return with_command(ccb, command_drop(first, engine));
      next = ccb;
      next.low.state = ST_CLOSED;
      result = with_command(next, command_drop(first, engine));
      result.evt_valid = 1'b1;
      result.evt = event_for(EVT_PEER_RESET, next, first, engine, '0);
      return result;
    end

    // syn-ack
    if (syn && acceptable) begin
      next = ccb;
      next.high.rcv_nxt = first.seq + 32'd1;
      next.high.snd_una = first.ack;
      next.low.state = ST_ESTABLISHED;

      if (ccb.low.ws_ok && options.ws_present) begin
        next.low.snd_scale = options.ws;
      end else begin
        next.low.snd_scale = 4'd0;
        next.low.rcv_scale = 4'd0;
        next.low.ws_ok = 1'b0;
      end

      next.low.sack_ok = ccb.low.sack_ok & options.sack_permitted;
      next.low.ts_ok = ccb.low.ts_ok & options.ts_present;
      if (next.low.ts_ok) begin
        next.high.ts_recent = options.tsval;
        next.low.ts_epoch = epoch;
      end

      next.low.snd_wnd = first.wnd >> next.low.snd_scale;

      // SND.UNA always moves here, and peer_update follows the field's meaning
      result = with_command(next, command_from_ccb(next, first, engine, CMD_ACK, 1'b0, 1'b1));
      result.evt_valid = 1'b1;
      result.evt = event_for(EVT_ESTABLISHED, next, first, engine, established_info(next, options));
      return result;
    end

    // anything else
    return with_command(ccb, command_drop(first, engine));
  endfunction

  // synchronized states
  function automatic logic acceptable_segment(ccb_t ccb, desc_t first);
    logic [31:0] length;
    logic [31:0] window;
    logic [31:0] start_offset;
    logic [31:0] end_offset;

    length = segment_length(first);
    window = 32'(ccb.low.rcv_wnd);
    start_offset = first.seq - ccb.high.rcv_nxt;
    end_offset = first.seq + length - 32'd1 - ccb.high.rcv_nxt;

    if (length == 32'd0)
      return (window == 32'd0 && start_offset == 32'd0) || (window > 32'd0 && start_offset < window);
    return window > 32'd0 && (start_offset < window || end_offset < window);
  endfunction

  function automatic logic paws_fails(ccb_t ccb, desc_t first, options_t options, logic [2:0] epoch);
    return ccb.low.ts_ok && options.ts_present && !first.flags[FLAG_RST] && ts_recent_valid(ccb, epoch)
           && seq_lt(options.tsval, ccb.high.ts_recent);
  endfunction

  function automatic result_t synchronized(ccb_t ccb, desc_t first, options_t options, logic [2:0] epoch,
                                           logic [2:0] engine);
    result_t result;
    ccb_t next;
    logic ack;
    logic rst;
    logic syn;
    logic fin;
    logic established_now;
    logic peer_update;
    logic data_accepted;
    logic fin_taken;
    logic [31:0] data_end;
    logic [31:0] advance;
    logic [2:0] opcode;

    ack = first.flags[FLAG_ACK];
    rst = first.flags[FLAG_RST];
    syn = first.flags[FLAG_SYN];
    fin = first.flags[FLAG_FIN];

    // acceptability and paws
    if (!acceptable_segment(ccb, first) || paws_fails(ccb, first, options, epoch)) begin
      if (rst)
        return with_command(ccb, command_drop(first, engine));
      return with_command(ccb, command_from_ccb(ccb, first, engine, CMD_ACK, 1'b0, 1'b0));
    end

    // reset
    if (rst) begin
      next = ccb;
      next.low.state = ST_CLOSED;
      result = with_command(next, command_drop(first, engine));
      result.evt_valid = 1'b1;
      result.evt = event_for(EVT_PEER_RESET, next, first, engine, '0);
      return result;
    end

    // syn: one below RCV.NXT repeats a syn already taken
    if (syn && (first.seq - ccb.high.rcv_nxt) >= 32'(ccb.low.rcv_wnd))
      return with_command(ccb, command_from_ccb(ccb, first, engine, CMD_ACK, 1'b0, 1'b0));
    if (syn) begin
      next = ccb;
      next.low.state = ST_CLOSED;
      result = with_command(next, command_rst(first, engine, ack ? first.ack : ccb.high.snd_nxt,
                                              first.seq + segment_length(first)));
      result.evt_valid = 1'b1;
      result.evt = event_for(EVT_SYN_RESET, next, first, engine, '0);
      return result;
    end

    // no ack
    if (!ack)
      return with_command(ccb, command_drop(first, engine));

    // syn-received
    next = ccb;
    established_now = 1'b0;
    if (ccb.low.state == ST_SYN_RECEIVED) begin
      if (!(seq_lt(ccb.high.snd_una, first.ack) && seq_le(first.ack, ccb.high.snd_nxt)))
        return with_command(ccb, command_rst(first, engine, first.ack, first.seq + segment_length(first)));
      next.low.state = ST_ESTABLISHED;
      established_now = 1'b1;
    end

    // ack and send window
    // an ack of unsent data ends processing here, so TS.Recent, data and FIN are left alone
    if (seq_lt(ccb.high.snd_nxt, first.ack))
      return with_command(ccb, command_from_ccb(ccb, first, engine, CMD_ACK, 1'b0, 1'b0));

    // peer_update follows the rules applied, even when SND.WND keeps its value
    peer_update = 1'b0;
    if (seq_lt(ccb.high.snd_una, first.ack)) begin
      next.high.snd_una = first.ack;
      next.low.snd_wnd = first.wnd;
      peer_update = 1'b1;
    end else if (first.ack == ccb.high.snd_una && first.seq == ccb.high.rcv_nxt) begin
      next.low.snd_wnd = first.wnd;
      peer_update = 1'b1;
    end

    // our fin acknowledged
    if (first.ack == ccb.high.snd_nxt) begin
      case (next.low.state)
        ST_FIN_WAIT_1: next.low.state = ST_FIN_WAIT_2;
        ST_CLOSING: next.low.state = ST_TIME_WAIT;
        ST_LAST_ACK: next.low.state = ST_CLOSED;
        default: ;
      endcase
    end

    // ts.recent
    if (ccb.low.ts_ok && options.ts_present && seq_le(first.seq, ccb.high.rcv_nxt)
        && (!seq_lt(options.tsval, ccb.high.ts_recent) || !ts_recent_valid(ccb, epoch))) begin
      next.high.ts_recent = options.tsval;
      next.low.ts_epoch = epoch;
    end

    // data
    data_accepted = 1'b0;
    data_end = first.seq + 32'(first.pay_len);
    if (first.pay_len > 16'd0 && (next.low.state == ST_ESTABLISHED || next.low.state == ST_FIN_WAIT_1
                                  || next.low.state == ST_FIN_WAIT_2)) begin
      advance = data_end - ccb.high.rcv_nxt;
      if (seq_le(first.seq, ccb.high.rcv_nxt) && $signed(advance) > 0
          && $signed(advance) <= $signed({2'b00, ccb.low.rcv_wnd})) begin
        data_accepted = 1'b1;
        next.high.rcv_nxt = data_end;
        next.low.rcv_wnd = ccb.low.rcv_wnd - advance[29:0];
      end
    end

    // fin
    fin_taken = 1'b0;
    if (fin && data_end == next.high.rcv_nxt && next.low.rcv_wnd > 30'd0) begin
      case (next.low.state)
        ST_ESTABLISHED: begin
          next.low.state = ST_CLOSE_WAIT;
          fin_taken = 1'b1;
        end
        ST_FIN_WAIT_1: begin
          next.low.state = ST_CLOSING;
          fin_taken = 1'b1;
        end
        ST_FIN_WAIT_2: begin
          next.low.state = ST_TIME_WAIT;
          fin_taken = 1'b1;
        end
        default: ;
      endcase
    end
    if (fin_taken) begin
      next.high.rcv_nxt = next.high.rcv_nxt + 32'd1;
      next.low.rcv_wnd = next.low.rcv_wnd - 30'd1;
    end

    // command
    if (data_accepted)
      opcode = CMD_DELIVER;
    else if (first.pay_len > 16'd0 || fin)
      opcode = CMD_ACK;
    else
      opcode = CMD_UPDATE;
    result = with_command(next, command_from_ccb(next, first, engine, opcode, fin_taken, peer_update));

    // event
    if (established_now) begin
      result.evt_valid = 1'b1;
      result.evt = event_for(EVT_ESTABLISHED, next, first, engine, established_info(next, options));
    end else if (next.low.state != ccb.low.state) begin
      result.evt_valid = 1'b1;
      result.evt = event_for(EVT_STATE, next, first, engine, '0);
    end
    return result;
  endfunction

  function automatic result_t process_segment(ccb_t ccb, desc_t first, desc_ext_t ext, logic [2:0] epoch,
                                              logic [2:0] engine);
    options_t options;
    options = parse_options(first, ext);

    if (punted(ccb, first))
      return punt(ccb, first, engine);
    if (ccb.low.state == ST_SYN_SENT)
      return syn_sent(ccb, first, options, epoch, engine);
    return synchronized(ccb, first, options, epoch, engine);
  endfunction

  // field updates from the ring
  function automatic ccb_t field_update(ccb_t ccb, logic kind, logic fin, logic [31:0] value);
    ccb_t next;
    logic [32:0] window;

    next = ccb;
    if (kind == UPDATE_SND_NXT) begin
      next.high.snd_nxt = value;
      if (fin && ccb.low.state == ST_ESTABLISHED)
        next.low.state = ST_FIN_WAIT_1;
      else if (fin && ccb.low.state == ST_CLOSE_WAIT)
        next.low.state = ST_LAST_ACK;
    end else begin
      window = 33'(ccb.low.rcv_wnd) + 33'(value);
      next.low.rcv_wnd = window > 33'(RCV_WND_MAX) ? RCV_WND_MAX : window[29:0];
    end
    return next;
  endfunction

  // ccb ring words
  function automatic logic [31:0] ccb_word(ccb_t ccb, int index);
    logic [63:0] low;
    low = ccb.low;
    case (index)
      0: return ccb.high.rcv_nxt;
      1: return ccb.high.snd_una;
      2: return ccb.high.snd_nxt;
      3: return ccb.high.ts_recent;
      4: return low[31:0];
      5: return low[63:32];
      default: return '0;
    endcase
  endfunction

  function automatic ccb_t ccb_from_words(logic [5:0][31:0] words);
    ccb_t ccb;
    ccb.high.rcv_nxt = words[0];
    ccb.high.snd_una = words[1];
    ccb.high.snd_nxt = words[2];
    ccb.high.ts_recent = words[3];
    ccb.low = {words[5], words[4]};
    return ccb;
  endfunction

endpackage
