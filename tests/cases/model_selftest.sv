module model_selftest;

  import rxe_pkg::*;
  import rxe_model_pkg::*;
  import rxe_stimulus_pkg::*;

  // sets the exit status, which $finish cannot
  import "DPI-C" function void exit(int status);

  localparam logic [2:0] ENGINE = 3'd5;
  localparam logic [9:0] SLOT = 10'd517;
  localparam logic [11:0] TAG = 12'ha5c;
  localparam logic [2:0] EPOCH = 3'd2;
  localparam option_list_t NO_OPTIONS = '0;
  localparam cmd_t NO_COMMAND = '0;
  localparam evt_t NO_EVENT = '0;

  int passed = 0;
  int failed = 0;

  // checks
  function automatic string describe_ccb(ccb_t ccb);
    string receive;
    string send;
    string flags;
    receive = $sformatf("rcv_nxt %0d rcv_wnd %0d rcv_scale %0d", ccb.high.rcv_nxt, ccb.low.rcv_wnd,
                        ccb.low.rcv_scale);
    send = $sformatf("snd_una %0d snd_nxt %0d snd_wnd %0d snd_scale %0d", ccb.high.snd_una, ccb.high.snd_nxt,
                     ccb.low.snd_wnd, ccb.low.snd_scale);
    flags = $sformatf("ts_recent %0d ts_epoch %0d state %0d ws_ok %0d sack_ok %0d ts_ok %0d", ccb.high.ts_recent,
                      ccb.low.ts_epoch, ccb.low.state, ccb.low.ws_ok, ccb.low.sack_ok, ccb.low.ts_ok);
    return {receive, " ", send, " ", flags};
  endfunction

  function automatic string describe_cmd(cmd_t command);
    string head;
    string body;
    head = $sformatf("opcode %0d engine %0d slot %0d tag %h fin %0d psh %0d ts_valid %0d peer_update %0d",
                     command.opcode, command.engine, command.slot, command.tag, command.fin, command.psh,
                     command.ts_valid, command.peer_update);
    body = $sformatf("ack_no %0d window %0d tsecr %0d peer_ack %0d peer_wnd %0d", command.ack_no, command.window,
                     command.tsecr, command.peer_ack, command.peer_wnd);
    return {head, " ", body};
  endfunction

  function automatic string describe_evt(evt_t event_word);
    return $sformatf("code %0d state %0d info %h engine %0d slot %0d tag %h", event_word.code,
                     event_word.state, event_word.info, event_word.engine, event_word.slot, event_word.tag);
  endfunction

  task automatic check_value(string name, logic [255:0] actual, logic [255:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h, expected %0h", name, actual, expected);
    end
  endtask

  task automatic check_result(string name, result_t actual, ccb_t ccb, logic cmd_valid, cmd_t command,
                              logic evt_valid, evt_t event_word);
    if (actual.ccb === ccb) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s ccb\n  got      %s\n  expected %s", name, describe_ccb(actual.ccb), describe_ccb(ccb));
    end

    check_value({name, " cmd_valid"}, 256'(actual.cmd_valid), 256'(cmd_valid));
    if (actual.cmd === command) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s cmd\n  got      %s\n  expected %s", name, describe_cmd(actual.cmd), describe_cmd(command));
    end

    check_value({name, " evt_valid"}, 256'(actual.evt_valid), 256'(evt_valid));
    if (actual.evt === event_word) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s evt\n  got      %s\n  expected %s", name, describe_evt(actual.evt), describe_evt(event_word));
    end
  endtask

  // expected values
  function automatic ccb_t connection(logic [3:0] state, logic [31:0] rcv_nxt, logic [29:0] rcv_wnd,
                                      logic [31:0] snd_una, logic [31:0] snd_nxt, logic [15:0] snd_wnd);
    ccb_t ccb;
    ccb = '0;
    ccb.low.state = state;
    ccb.high.rcv_nxt = rcv_nxt;
    ccb.low.rcv_wnd = rcv_wnd;
    ccb.high.snd_una = snd_una;
    ccb.high.snd_nxt = snd_nxt;
    ccb.low.snd_wnd = snd_wnd;
    return ccb;
  endfunction

  function automatic cmd_t command(logic [2:0] opcode, logic fin, logic psh, logic ts_valid, logic peer_update,
                                   logic [31:0] ack_no, logic [15:0] window, logic [31:0] tsecr,
                                   logic [31:0] peer_ack, logic [15:0] peer_wnd);
    cmd_t result;
    result.opcode = opcode;
    result.engine = ENGINE;
    result.slot = SLOT;
    result.tag = TAG;
    result.fin = fin;
    result.psh = psh;
    result.ts_valid = ts_valid;
    result.peer_update = peer_update;
    result.ack_no = ack_no;
    result.window = window;
    result.tsecr = tsecr;
    result.peer_ack = peer_ack;
    result.peer_wnd = peer_wnd;
    return result;
  endfunction

  function automatic cmd_t rst_command(logic [31:0] sequence_number, logic [31:0] ack_no);
    return command(CMD_RST, 1'b0, 1'b0, 1'b0, 1'b0, ack_no, 16'd0, 32'd0, sequence_number, 16'd0);
  endfunction

  function automatic cmd_t drop_command();
    return command(CMD_DROP, 1'b0, 1'b0, 1'b0, 1'b0, 32'd0, 16'd0, 32'd0, 32'd0, 16'd0);
  endfunction

  function automatic evt_t event_expected(logic [3:0] code, logic [3:0] state, logic [30:0] info);
    evt_t result;
    result.code = code;
    result.engine = ENGINE;
    result.slot = SLOT;
    result.state = state;
    result.tag = TAG;
    result.info = info;
    return result;
  endfunction

  function automatic options_t parsed(logic mss_present, logic [15:0] mss, logic ws_present, logic [3:0] ws,
                                      logic sack_permitted, logic ts_present, logic [31:0] tsval);
    options_t result;
    result.mss_present = mss_present;
    result.mss = mss;
    result.ws_present = ws_present;
    result.ws = ws;
    result.sack_permitted = sack_permitted;
    result.ts_present = ts_present;
    result.tsval = tsval;
    return result;
  endfunction

  // stimulus
  function automatic desc_t segment(logic [31:0] seq, logic [31:0] ack, logic [15:0] wnd, logic [7:0] flags,
                                    logic [15:0] pay_len, option_list_t options);
    return build_desc(SLOT, ENGINE, seq, ack, wnd, flags, pay_len, TAG, options);
  endfunction

  function automatic result_t run(ccb_t ccb, logic [31:0] seq, logic [31:0] ack, logic [15:0] wnd,
                                  logic [7:0] flags, logic [15:0] pay_len, option_list_t options,
                                  logic [2:0] epoch);
    return process_segment(ccb, segment(seq, ack, wnd, flags, pay_len, options), build_ext(options), epoch,
                           ENGINE);
  endfunction

  function automatic options_t parse_list(option_list_t options);
    return parse_options(segment(32'd0, 32'd0, 16'd0, TCP_ACK, 16'd0, options), build_ext(options));
  endfunction

  ccb_t base;
  ccb_t expected;
  ccb_t updated;
  result_t result;
  option_list_t options;
  desc_t first;
  desc_ext_t ext;
  logic [255:0] raw;
  logic [5:0][31:0] words;

  initial begin

    // descriptor bit positions
    options = options_add_mss(NO_OPTIONS, 16'd1460);
    first = build_desc(SLOT, ENGINE, 32'h12345678, 32'h9abcdef0, 16'hbeef, TCP_ACK | TCP_PSH, 16'd1400, TAG,
                       options);
    raw = 256'(first);
    check_value("desc slot", 256'(raw[9:0]), 256'd517);
    check_value("desc engine", 256'(raw[12:10]), 256'd5);
    check_value("desc seq", 256'(raw[44:13]), 256'h12345678);
    check_value("desc ack", 256'(raw[76:45]), 256'h9abcdef0);
    check_value("desc wnd", 256'(raw[92:77]), 256'hbeef);
    check_value("desc ack flag", 256'(raw[97]), 256'd1);
    check_value("desc psh flag", 256'(raw[96]), 256'd1);
    check_value("desc other flags", 256'({raw[100:98], raw[95:93]}), 256'd0);
    check_value("desc pay_len", 256'(raw[116:101]), 256'd1400);
    check_value("desc opt_len", 256'(raw[122:117]), 256'd4);
    check_value("desc opt byte 0", 256'(raw[130:123]), 256'd2);
    check_value("desc opt byte 1", 256'(raw[138:131]), 256'd4);
    check_value("desc opt byte 2", 256'(raw[146:139]), 256'h05);
    check_value("desc opt byte 3", 256'(raw[154:147]), 256'hb4);
    check_value("desc tag", 256'(raw[254:243]), 256'ha5c);
    check_value("desc ext bit", 256'(raw[255]), 256'd0);
    check_value("desc beats", 256'(desc_beats(first)), 256'd1);

    options = linux_syn_ack_options(16'd1460, 32'd777, 32'h0a0b0c0d, 8'd7);
    raw = 256'(build_ext(options));
    check_value("ext byte 15", 256'(raw[7:0]), 256'h0d);
    check_value("ext byte 16", 256'(raw[15:8]), 256'd3);
    check_value("ext byte 17", 256'(raw[23:16]), 256'd3);
    check_value("ext byte 18", 256'(raw[31:24]), 256'd7);
    check_value("ext rest", 256'(raw[254:32]), 256'd0);
    check_value("ext bit", 256'(raw[255]), 256'd1);
    check_value("linux syn-ack opt_len", 256'(options.length), 256'd19);
    check_value("linux syn-ack beats", 256'(desc_beats(segment(0, 0, 0, 0, 0, options))), 256'd2);

    // option parser
    check_value("linux syn-ack options", 256'(parse_list(options)),
                256'(parsed(1'b1, 16'd1460, 1'b1, 4'd7, 1'b1, 1'b1, 32'd777)));

    options = md5_timestamp_options(128'h00112233445566778899aabbccddeeff, 32'hcafef00d, 32'h11111111);
    check_value("md5 opt_len", 256'(options.length), 256'd28);
    check_value("md5 beats", 256'(desc_beats(segment(0, 0, 0, 0, 0, options))), 256'd2);
    check_value("md5 timestamps", 256'(parse_list(options)),
                256'(parsed(1'b0, 16'd0, 1'b0, 4'd0, 1'b0, 1'b1, 32'hcafef00d)));

    options = options_add_timestamps(NO_OPTIONS, 32'h00000101, 32'd5);
    check_value("ack timestamps opt_len", 256'(options.length), 256'd10);
    check_value("ack timestamps beats", 256'(desc_beats(segment(0, 0, 0, 0, 0, options))), 256'd1);
    check_value("ack timestamps", 256'(parse_list(options)),
                256'(parsed(1'b0, 16'd0, 1'b0, 4'd0, 1'b0, 1'b1, 32'h00000101)));

    check_value("ws 14", 256'(parse_list(options_add_ws(NO_OPTIONS, 8'd14))),
                256'(parsed(1'b0, 16'd0, 1'b1, 4'd14, 1'b0, 1'b0, 32'd0)));
    check_value("ws 15 capped", 256'(parse_list(options_add_ws(NO_OPTIONS, 8'd15))),
                256'(parsed(1'b0, 16'd0, 1'b1, 4'd14, 1'b0, 1'b0, 32'd0)));
    check_value("ws 200 capped", 256'(parse_list(options_add_ws(NO_OPTIONS, 8'd200))),
                256'(parsed(1'b0, 16'd0, 1'b1, 4'd14, 1'b0, 1'b0, 32'd0)));

    options = options_add_mss(NO_OPTIONS, 16'd1000);
    options = options_add_byte(options, 8'd30);
    options = options_add_byte(options, 8'd1);
    options = options_add_timestamps(options, 32'd9, 32'd0);
    check_value("length below 2 ends walk", 256'(parse_list(options)),
                256'(parsed(1'b1, 16'd1000, 1'b0, 4'd0, 1'b0, 1'b0, 32'd0)));

    options = options_add_mss(NO_OPTIONS, 16'd1000);
    options = options_add_timestamps(options, 32'd9, 32'd0);
    options.length = 6'd13;
    check_value("option past opt_len ends walk", 256'(parse_list(options)),
                256'(parsed(1'b1, 16'd1000, 1'b0, 4'd0, 1'b0, 1'b0, 32'd0)));

    options = options_add_mss(NO_OPTIONS, 16'd1000);
    options = options_add_mss(options, 16'd2000);
    check_value("first mss counts", 256'(parse_list(options)),
                256'(parsed(1'b1, 16'd1000, 1'b0, 4'd0, 1'b0, 1'b0, 32'd0)));

    options = options_add_byte(NO_OPTIONS, 8'd3);
    options = options_add_byte(options, 8'd4);
    options = options_add_byte(options, 8'd7);
    options = options_add_byte(options, 8'd0);
    options = options_add_ws(options, 8'd5);
    options = options_add_sack_permitted(options);
    check_value("wrong length skipped", 256'(parse_list(options)),
                256'(parsed(1'b0, 16'd0, 1'b0, 4'd0, 1'b1, 1'b0, 32'd0)));

    options = NO_OPTIONS;
    for (int i = 0; i < 7; i++) begin
      options = options_add_byte(options, 8'd30);
      options = options_add_byte(options, 8'd2);
    end
    options = options_add_ws(options, 8'd6);
    check_value("eighth option counts", 256'(parse_list(options)),
                256'(parsed(1'b0, 16'd0, 1'b1, 4'd6, 1'b0, 1'b0, 32'd0)));

    options = NO_OPTIONS;
    for (int i = 0; i < 8; i++) begin
      options = options_add_byte(options, 8'd30);
      options = options_add_byte(options, 8'd2);
    end
    options = options_add_ws(options, 8'd6);
    check_value("ninth option ignored", 256'(parse_list(options)),
                256'(parsed(1'b0, 16'd0, 1'b0, 4'd0, 1'b0, 1'b0, 32'd0)));

    options = options_add_byte(NO_OPTIONS, 8'd0);
    options = options_add_mss(options, 16'd1000);
    check_value("kind 0 ends walk", 256'(parse_list(options)),
                256'(parsed(1'b0, 16'd0, 1'b0, 4'd0, 1'b0, 1'b0, 32'd0)));

    options = options_add_mss(NO_OPTIONS, 16'd536);
    ext = '1;
    check_value("ext ignored at opt_len 4",
                256'(parse_options(segment(0, 0, 0, TCP_ACK, 0, options), ext)),
                256'(parsed(1'b1, 16'd536, 1'b0, 4'd0, 1'b0, 1'b0, 32'd0)));

    // sequence wrap
    base = connection(ST_ESTABLISHED, 32'hffffff00, 30'h10000, 32'hfffffff0, 32'h00000010, 16'd100);
    base.low.rcv_scale = 4'd2;
    result = run(base, 32'hffffff00, 32'h00000008, 16'd300, TCP_ACK | TCP_PSH, 16'h0200, NO_OPTIONS, EPOCH);
    expected = base;
    expected.high.rcv_nxt = 32'h00000100;
    expected.low.rcv_wnd = 30'h0fe00;
    expected.high.snd_una = 32'h00000008;
    expected.low.snd_wnd = 16'd300;
    check_result("data across 2^32", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b0, 1'b1, 1'b0, 1'b1, 32'h00000100, 16'h3f80, 32'd0, 32'h00000008, 16'd300),
                 1'b0, NO_EVENT);

    base = connection(ST_ESTABLISHED, 32'hfffffff0, 30'h20, 32'd7, 32'd7, 16'd9);
    result = run(base, 32'h00000010, 32'd7, 16'd9, TCP_ACK, 16'd1, NO_OPTIONS, EPOCH);
    check_result("first byte past window across 2^32", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'hfffffff0, 16'h20, 32'd0, 32'd7, 16'd9),
                 1'b0, NO_EVENT);

    result = run(base, 32'h0000000f, 32'd7, 16'd9, TCP_ACK, 16'd1, NO_OPTIONS, EPOCH);
    check_result("last byte of window across 2^32", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'hfffffff0, 16'h20, 32'd0, 32'd7, 16'd9),
                 1'b0, NO_EVENT);

    // zero receive window
    base = connection(ST_ESTABLISHED, 32'd5000, 30'd0, 32'd700, 32'd900, 16'd50);
    result = run(base, 32'd5000, 32'd700, 16'd60, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected = base;
    expected.low.snd_wnd = 16'd60;
    check_result("zero window, empty segment", result, expected, 1'b1,
                 command(CMD_UPDATE, 1'b0, 1'b0, 1'b0, 1'b1, 32'd5000, 16'd0, 32'd0, 32'd700, 16'd60),
                 1'b0, NO_EVENT);

    result = run(base, 32'd5000, 32'd700, 16'd60, TCP_ACK, 16'd1, NO_OPTIONS, EPOCH);
    check_result("zero window, one byte", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'd5000, 16'd0, 32'd0, 32'd700, 16'd50),
                 1'b0, NO_EVENT);

    result = run(base, 32'd5001, 32'd700, 16'd60, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("zero window, empty segment past RCV.NXT", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'd5000, 16'd0, 32'd0, 32'd700, 16'd50),
                 1'b0, NO_EVENT);

    result = run(base, 32'd5000, 32'd0, 16'd0, TCP_RST, 16'd0, NO_OPTIONS, EPOCH);
    expected = base;
    expected.low.state = ST_CLOSED;
    check_result("zero window, rst at RCV.NXT", result, expected, 1'b1, drop_command(),
                 1'b1, event_expected(EVT_PEER_RESET, ST_CLOSED, 31'd0));

    // paws and the timestamp age
    base = connection(ST_ESTABLISHED, 32'd20000, 30'd10000, 32'd300, 32'd300, 16'd500);
    base.low.ts_ok = 1'b1;
    base.high.ts_recent = 32'd1000;
    base.low.ts_epoch = 3'd2;

    options = options_add_timestamps(NO_OPTIONS, 32'd999, 32'd44);
    result = run(base, 32'd20000, 32'd300, 16'd500, TCP_ACK, 16'd100, options, 3'd2);
    check_result("paws rejects older TSval", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b1, 1'b0, 32'd20000, 16'd10000, 32'd1000, 32'd300, 16'd500),
                 1'b0, NO_EVENT);

    options = options_add_timestamps(NO_OPTIONS, 32'd1000, 32'd44);
    result = run(base, 32'd20000, 32'd300, 16'd500, TCP_ACK, 16'd100, options, 3'd2);
    expected = base;
    expected.high.rcv_nxt = 32'd20100;
    expected.low.rcv_wnd = 30'd9900;
    check_result("paws passes equal TSval", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b0, 1'b0, 1'b1, 1'b1, 32'd20100, 16'd9900, 32'd1000, 32'd300, 16'd500),
                 1'b0, NO_EVENT);

    updated = base;
    updated.low.ts_epoch = 3'd7;
    options = options_add_timestamps(NO_OPTIONS, 32'd999, 32'd44);
    result = run(updated, 32'd20000, 32'd300, 16'd500, TCP_ACK, 16'd100, options, 3'd2);
    expected = updated;
    expected.high.rcv_nxt = 32'd20100;
    expected.low.rcv_wnd = 30'd9900;
    expected.high.ts_recent = 32'd999;
    expected.low.ts_epoch = 3'd2;
    check_result("TS.Recent aged 3 epochs across wrap", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b0, 1'b0, 1'b1, 1'b1, 32'd20100, 16'd9900, 32'd999, 32'd300, 16'd500),
                 1'b0, NO_EVENT);

    updated = base;
    updated.low.ts_epoch = 3'd0;
    result = run(updated, 32'd20000, 32'd300, 16'd500, TCP_ACK, 16'd100, options, 3'd2);
    check_result("TS.Recent aged 2 epochs still valid", result, updated, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b1, 1'b0, 32'd20000, 16'd10000, 32'd1000, 32'd300, 16'd500),
                 1'b0, NO_EVENT);

    result = run(base, 32'd20000, 32'd0, 16'd0, TCP_RST, 16'd0, options, 3'd2);
    expected = base;
    expected.low.state = ST_CLOSED;
    check_result("rst exempt from paws", result, expected, 1'b1, drop_command(),
                 1'b1, event_expected(EVT_PEER_RESET, ST_CLOSED, 31'd0));

    updated = base;
    updated.high.ts_recent = 32'hffffff00;
    options = options_add_timestamps(NO_OPTIONS, 32'h00000100, 32'd44);
    result = run(updated, 32'd20000, 32'd300, 16'd500, TCP_ACK, 16'd0, options, 3'd3);
    expected = updated;
    expected.high.ts_recent = 32'h00000100;
    expected.low.ts_epoch = 3'd3;
    check_result("TSval newer across 2^32", result, expected, 1'b1,
                 command(CMD_UPDATE, 1'b0, 1'b0, 1'b1, 1'b1, 32'd20000, 16'd10000, 32'h00000100, 32'd300, 16'd500),
                 1'b0, NO_EVENT);

    options = options_add_timestamps(NO_OPTIONS, 32'd2000, 32'd44);
    result = run(base, 32'd20500, 32'd300, 16'd500, TCP_ACK, 16'd100, options, 3'd2);
    check_result("out-of-order segment keeps TS.Recent", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b1, 1'b0, 32'd20000, 16'd10000, 32'd1000, 32'd300, 16'd500),
                 1'b0, NO_EVENT);

    // rst and syn in synchronized states
    base = connection(ST_ESTABLISHED, 32'd1000, 30'd1000, 32'd10, 32'd77, 16'd5);
    result = run(base, 32'd1100, 32'd0, 16'd0, TCP_RST, 16'd0, NO_OPTIONS, EPOCH);
    expected = base;
    expected.low.state = ST_CLOSED;
    check_result("rst in window", result, expected, 1'b1, drop_command(),
                 1'b1, event_expected(EVT_PEER_RESET, ST_CLOSED, 31'd0));

    result = run(base, 32'd2000, 32'd0, 16'd0, TCP_RST, 16'd0, NO_OPTIONS, EPOCH);
    check_result("rst past window", result, base, 1'b1, drop_command(), 1'b0, NO_EVENT);

    result = run(base, 32'd1500, 32'd40, 16'd0, TCP_SYN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected = base;
    expected.low.state = ST_CLOSED;
    check_result("syn-ack in window", result, expected, 1'b1, rst_command(32'd40, 32'd1501),
                 1'b1, event_expected(EVT_SYN_RESET, ST_CLOSED, 31'd0));

    result = run(base, 32'd999, 32'd77, 16'd100, TCP_SYN | TCP_ACK, 16'd1, NO_OPTIONS, EPOCH);
    check_result("repeated syn-ack with payload", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'd1000, 16'd1000, 32'd0, 32'd10, 16'd5),
                 1'b0, NO_EVENT);

    result = run(base, 32'd1200, 32'd0, 16'd0, TCP_SYN, 16'd20, NO_OPTIONS, EPOCH);
    check_result("syn in window", result, expected, 1'b1, rst_command(32'd77, 32'd1221),
                 1'b1, event_expected(EVT_SYN_RESET, ST_CLOSED, 31'd0));

    result = run(base, 32'd5000, 32'd10, 16'd0, TCP_SYN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("syn past window", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'd1000, 16'd1000, 32'd0, 32'd10, 16'd5),
                 1'b0, NO_EVENT);

    result = run(base, 32'd1000, 32'd10, 16'd0, 8'd0, 16'd10, NO_OPTIONS, EPOCH);
    check_result("no ack flag", result, base, 1'b1, drop_command(), 1'b0, NO_EVENT);

    // syn-sent
    base = connection(ST_SYN_SENT, 32'd0, 30'd262144, 32'd1000, 32'd1001, 16'd0);
    base.low.rcv_scale = 4'd9;
    base.low.ws_ok = 1'b1;
    base.low.sack_ok = 1'b1;
    base.low.ts_ok = 1'b1;

    options = linux_syn_ack_options(16'd1460, 32'd777, 32'd0, 8'd7);
    result = run(base, 32'd5000, 32'd1001, 16'd65535, TCP_SYN | TCP_ACK, 16'd0, options, EPOCH);
    expected = base;
    expected.high.rcv_nxt = 32'd5001;
    expected.high.snd_una = 32'd1001;
    expected.low.state = ST_ESTABLISHED;
    expected.low.snd_scale = 4'd7;
    expected.low.snd_wnd = 16'd511;
    expected.high.ts_recent = 32'd777;
    expected.low.ts_epoch = EPOCH;
    check_result("linux syn-ack", result, expected, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b1, 1'b1, 32'd5001, 16'd512, 32'd777, 32'd1001, 16'd511),
                 1'b1, event_expected(EVT_ESTABLISHED, ST_ESTABLISHED, 31'h7705b4));

    raw = 256'(result.cmd);
    check_value("cmd opcode bits", 256'(raw[2:0]), 256'd2);
    check_value("cmd engine bits", 256'(raw[5:3]), 256'd5);
    check_value("cmd slot bits", 256'(raw[15:6]), 256'd517);
    check_value("cmd tag bits", 256'(raw[27:16]), 256'ha5c);
    check_value("cmd flag bits", 256'(raw[31:28]), 256'b1100);
    check_value("cmd ack_no bits", 256'(raw[63:32]), 256'd5001);
    check_value("cmd window bits", 256'(raw[79:64]), 256'd512);
    check_value("cmd tsecr bits", 256'(raw[111:80]), 256'd777);
    check_value("cmd peer_ack bits", 256'(raw[143:112]), 256'd1001);
    check_value("cmd peer_wnd bits", 256'(raw[159:144]), 256'd511);
    raw = 256'(result.evt);
    check_value("evt code bits", 256'(raw[3:0]), 256'd1);
    check_value("evt engine bits", 256'(raw[6:4]), 256'd5);
    check_value("evt slot bits", 256'(raw[16:7]), 256'd517);
    check_value("evt state bits", 256'(raw[20:17]), 256'd4);
    check_value("evt tag bits", 256'(raw[32:21]), 256'ha5c);
    check_value("evt info bits", 256'(raw[63:33]), 256'h7705b4);

    options = options_add_mss(NO_OPTIONS, 16'd1460);
    options = options_add_sack_permitted(options);
    options = options_add_timestamps(options, 32'd777, 32'd0);
    result = run(base, 32'd5000, 32'd1001, 16'd65535, TCP_SYN | TCP_ACK, 16'd0, options, EPOCH);
    expected = base;
    expected.high.rcv_nxt = 32'd5001;
    expected.high.snd_una = 32'd1001;
    expected.low.state = ST_ESTABLISHED;
    expected.low.rcv_scale = 4'd0;
    expected.low.ws_ok = 1'b0;
    expected.low.snd_wnd = 16'd65535;
    expected.high.ts_recent = 32'd777;
    expected.low.ts_epoch = EPOCH;
    check_result("syn-ack without window scale", result, expected, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b1, 1'b1, 32'd5001, 16'd65535, 32'd777, 32'd1001, 16'd65535),
                 1'b1, event_expected(EVT_ESTABLISHED, ST_ESTABLISHED, 31'h6005b4));

    updated = base;
    updated.low.sack_ok = 1'b0;
    updated.low.ts_ok = 1'b0;
    options = linux_syn_ack_options(16'd1460, 32'd777, 32'd0, 8'd7);
    result = run(updated, 32'd5000, 32'd1001, 16'd65535, TCP_SYN | TCP_ACK | TCP_FIN, 16'd30, options, EPOCH);
    expected = updated;
    expected.high.rcv_nxt = 32'd5001;
    expected.high.snd_una = 32'd1001;
    expected.low.state = ST_ESTABLISHED;
    expected.low.snd_scale = 4'd7;
    expected.low.snd_wnd = 16'd511;
    check_result("syn-ack to a syn without sack and timestamps", result, expected, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b1, 32'd5001, 16'd512, 32'd0, 32'd1001, 16'd511),
                 1'b1, event_expected(EVT_ESTABLISHED, ST_ESTABLISHED, 31'h1705b4));

    result = run(base, 32'd5000, 32'd1002, 16'd65535, TCP_SYN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("syn-sent ack above SND.NXT", result, base, 1'b1, rst_command(32'd1002, 32'd5001), 1'b0, NO_EVENT);

    result = run(base, 32'd5000, 32'd1000, 16'd65535, TCP_SYN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("syn-sent ack of SND.UNA", result, base, 1'b1, rst_command(32'd1000, 32'd5001), 1'b0, NO_EVENT);

    result = run(base, 32'd5000, 32'd1002, 16'd0, TCP_RST | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("syn-sent rst with bad ack", result, base, 1'b1, drop_command(), 1'b0, NO_EVENT);

    result = run(base, 32'd5000, 32'd1001, 16'd0, TCP_RST | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected = base;
    expected.low.state = ST_CLOSED;
    check_result("syn-sent rst with good ack", result, expected, 1'b1, drop_command(),
                 1'b1, event_expected(EVT_PEER_RESET, ST_CLOSED, 31'd0));

    result = run(base, 32'd5000, 32'd0, 16'd0, TCP_RST, 16'd0, NO_OPTIONS, EPOCH);
    check_result("syn-sent rst without ack", result, base, 1'b1, drop_command(), 1'b0, NO_EVENT);

    result = run(base, 32'd5000, 32'd1001, 16'd100, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("syn-sent ack without syn", result, base, 1'b1, drop_command(), 1'b0, NO_EVENT);

    result = run(base, 32'h80001234, 32'd0, 16'd100, TCP_SYN, 16'd0, NO_OPTIONS, EPOCH);
    check_result("simultaneous open punted", result, base, 1'b0, NO_COMMAND,
                 1'b1, event_expected(EVT_PUNT, ST_SYN_SENT, 31'h00001234));

    // punted states
    base = connection(ST_CLOSED, 32'd1, 30'd100, 32'd1, 32'd1, 16'd1);
    result = run(base, 32'h7fffffff, 32'd1, 16'd1, TCP_ACK, 16'd10, NO_OPTIONS, EPOCH);
    check_result("closed punted", result, base, 1'b0, NO_COMMAND,
                 1'b1, event_expected(EVT_PUNT, ST_CLOSED, 31'h7fffffff));

    base.low.state = ST_LISTEN;
    result = run(base, 32'd42, 32'd0, 16'd1, TCP_SYN, 16'd0, NO_OPTIONS, EPOCH);
    check_result("listen punted", result, base, 1'b0, NO_COMMAND,
                 1'b1, event_expected(EVT_PUNT, ST_LISTEN, 31'd42));

    base.low.state = 4'd11;
    result = run(base, 32'd42, 32'd1, 16'd1, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("state 11 punted", result, base, 1'b0, NO_COMMAND,
                 1'b1, event_expected(EVT_PUNT, 4'd11, 31'd42));

    base.low.state = 4'd15;
    result = run(base, 32'd42, 32'd1, 16'd1, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("state 15 punted", result, base, 1'b0, NO_COMMAND,
                 1'b1, event_expected(EVT_PUNT, 4'd15, 31'd42));

    // syn-received
    base = connection(ST_SYN_RECEIVED, 32'd7001, 30'd5000, 32'd4000, 32'd4001, 16'd200);
    base.low.ws_ok = 1'b1;
    base.low.snd_scale = 4'd3;
    base.low.rcv_scale = 4'd1;
    base.low.sack_ok = 1'b1;

    result = run(base, 32'd7001, 32'd4001, 16'd250, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected = base;
    expected.low.state = ST_ESTABLISHED;
    expected.high.snd_una = 32'd4001;
    expected.low.snd_wnd = 16'd250;
    check_result("syn-received ack", result, expected, 1'b1,
                 command(CMD_UPDATE, 1'b0, 1'b0, 1'b0, 1'b1, 32'd7001, 16'd2500, 32'd0, 32'd4001, 16'd250),
                 1'b1, event_expected(EVT_ESTABLISHED, ST_ESTABLISHED, 31'h330000));

    result = run(base, 32'd7001, 32'd4001, 16'd250, TCP_ACK | TCP_PSH, 16'd10, NO_OPTIONS, EPOCH);
    expected.high.rcv_nxt = 32'd7011;
    expected.low.rcv_wnd = 30'd4990;
    check_result("syn-received ack with data", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b0, 1'b1, 1'b0, 1'b1, 32'd7011, 16'd2495, 32'd0, 32'd4001, 16'd250),
                 1'b1, event_expected(EVT_ESTABLISHED, ST_ESTABLISHED, 31'h330000));

    result = run(base, 32'd7001, 32'd4002, 16'd250, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("syn-received ack above SND.NXT", result, base, 1'b1, rst_command(32'd4002, 32'd7001),
                 1'b0, NO_EVENT);

    result = run(base, 32'd7001, 32'd4000, 16'd250, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("syn-received ack of SND.UNA", result, base, 1'b1, rst_command(32'd4000, 32'd7001),
                 1'b0, NO_EVENT);

    // ack range and duplicates
    base = connection(ST_ESTABLISHED, 32'd100, 30'd1000, 32'd50, 32'd60, 16'd9);
    result = run(base, 32'd100, 32'd61, 16'd30, TCP_ACK, 16'd20, NO_OPTIONS, EPOCH);
    check_result("ack above SND.NXT", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'd100, 16'd1000, 32'd0, 32'd50, 16'd9),
                 1'b0, NO_EVENT);

    result = run(base, 32'd100, 32'd40, 16'd30, TCP_ACK, 16'd20, NO_OPTIONS, EPOCH);
    expected = base;
    expected.high.rcv_nxt = 32'd120;
    expected.low.rcv_wnd = 30'd980;
    check_result("old ack with data", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b0, 1'b0, 1'b0, 1'b0, 32'd120, 16'd980, 32'd0, 32'd50, 16'd9),
                 1'b0, NO_EVENT);

    base = connection(ST_ESTABLISHED, 32'd1000, 30'd500, 32'd50, 32'd50, 16'd9);
    result = run(base, 32'd900, 32'd50, 16'd9, TCP_ACK, 16'd200, NO_OPTIONS, EPOCH);
    expected = base;
    expected.high.rcv_nxt = 32'd1100;
    expected.low.rcv_wnd = 30'd400;
    check_result("partly duplicate data", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b0, 1'b0, 1'b0, 1'b0, 32'd1100, 16'd400, 32'd0, 32'd50, 16'd9),
                 1'b0, NO_EVENT);

    result = run(base, 32'd800, 32'd50, 16'd9, TCP_ACK | TCP_PSH, 16'd100, NO_OPTIONS, EPOCH);
    check_result("whole duplicate", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'd1000, 16'd500, 32'd0, 32'd50, 16'd9),
                 1'b0, NO_EVENT);

    result = run(base, 32'd1000, 32'd50, 16'd9, TCP_ACK, 16'd501, NO_OPTIONS, EPOCH);
    check_result("data past right edge", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b1, 32'd1000, 16'd500, 32'd0, 32'd50, 16'd9),
                 1'b0, NO_EVENT);

    updated = base;
    updated.low.state = ST_CLOSE_WAIT;
    result = run(updated, 32'd1000, 32'd50, 16'd9, TCP_ACK, 16'd10, NO_OPTIONS, EPOCH);
    check_result("data in close-wait", result, updated, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b1, 32'd1000, 16'd500, 32'd0, 32'd50, 16'd9),
                 1'b0, NO_EVENT);

    // reordered window pair
    base = connection(ST_ESTABLISHED, 32'd1000, 30'd20000, 32'd500, 32'd500, 16'd3000);
    result = run(base, 32'd1100, 32'd500, 16'd8000, TCP_ACK, 16'd100, NO_OPTIONS, EPOCH);
    check_result("reordered pair, later segment first", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'd1000, 16'd20000, 32'd0, 32'd500, 16'd3000),
                 1'b0, NO_EVENT);

    result = run(result.ccb, 32'd1000, 32'd500, 16'd0, TCP_ACK, 16'd100, NO_OPTIONS, EPOCH);
    expected = base;
    expected.high.rcv_nxt = 32'd1100;
    expected.low.rcv_wnd = 30'd19900;
    expected.low.snd_wnd = 16'd0;
    check_result("reordered pair, earlier segment second", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b0, 1'b0, 1'b0, 1'b1, 32'd1100, 16'd19900, 32'd0, 32'd500, 16'd0),
                 1'b0, NO_EVENT);

    // out of order with a new ack
    base = connection(ST_ESTABLISHED, 32'd1000, 30'd4000, 32'd500, 32'd1500, 16'd1000);
    result = run(base, 32'd2000, 32'd1500, 16'd0, TCP_ACK, 16'd100, NO_OPTIONS, EPOCH);
    expected = base;
    expected.high.snd_una = 32'd1500;
    expected.low.snd_wnd = 16'd0;
    check_result("out of order with new ack", result, expected, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b1, 32'd1000, 16'd4000, 32'd0, 32'd1500, 16'd0),
                 1'b0, NO_EVENT);

    // fin by state
    base = connection(ST_ESTABLISHED, 32'd3000, 30'd1000, 32'd800, 32'd900, 16'd100);
    result = run(base, 32'd3000, 32'd800, 16'd100, TCP_FIN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected = base;
    expected.high.rcv_nxt = 32'd3001;
    expected.low.rcv_wnd = 30'd999;
    expected.low.state = ST_CLOSE_WAIT;
    check_result("fin in established", result, expected, 1'b1,
                 command(CMD_ACK, 1'b1, 1'b0, 1'b0, 1'b1, 32'd3001, 16'd999, 32'd0, 32'd800, 16'd100),
                 1'b1, event_expected(EVT_STATE, ST_CLOSE_WAIT, 31'd0));

    result = run(base, 32'd3000, 32'd800, 16'd100, TCP_FIN | TCP_ACK | TCP_PSH, 16'd100, NO_OPTIONS, EPOCH);
    expected = base;
    expected.high.rcv_nxt = 32'd3101;
    expected.low.rcv_wnd = 30'd899;
    expected.low.state = ST_CLOSE_WAIT;
    check_result("fin with data in established", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b1, 1'b1, 1'b0, 1'b1, 32'd3101, 16'd899, 32'd0, 32'd800, 16'd100),
                 1'b1, event_expected(EVT_STATE, ST_CLOSE_WAIT, 31'd0));

    updated = base;
    updated.low.rcv_wnd = 30'd100;
    result = run(updated, 32'd3000, 32'd800, 16'd100, TCP_FIN | TCP_ACK, 16'd100, NO_OPTIONS, EPOCH);
    expected = updated;
    expected.high.rcv_nxt = 32'd3100;
    expected.low.rcv_wnd = 30'd0;
    check_result("fin after data filling the window is not taken", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b0, 1'b0, 1'b0, 1'b1, 32'd3100, 16'd0, 32'd0, 32'd800, 16'd100),
                 1'b0, NO_EVENT);

    result = run(base, 32'd3050, 32'd800, 16'd100, TCP_FIN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("fin out of order", result, base, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'd3000, 16'd1000, 32'd0, 32'd800, 16'd100),
                 1'b0, NO_EVENT);

    updated = base;
    updated.low.rcv_wnd = 30'd0;
    result = run(updated, 32'd3000, 32'd800, 16'd100, TCP_FIN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("fin at zero window", result, updated, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b0, 32'd3000, 16'd0, 32'd0, 32'd800, 16'd100),
                 1'b0, NO_EVENT);

    updated = base;
    updated.low.state = ST_FIN_WAIT_1;
    result = run(updated, 32'd3000, 32'd800, 16'd100, TCP_FIN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected = updated;
    expected.high.rcv_nxt = 32'd3001;
    expected.low.rcv_wnd = 30'd999;
    expected.low.state = ST_CLOSING;
    check_result("fin in fin-wait-1", result, expected, 1'b1,
                 command(CMD_ACK, 1'b1, 1'b0, 1'b0, 1'b1, 32'd3001, 16'd999, 32'd0, 32'd800, 16'd100),
                 1'b1, event_expected(EVT_STATE, ST_CLOSING, 31'd0));

    result = run(updated, 32'd3000, 32'd900, 16'd100, TCP_FIN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected = updated;
    expected.high.rcv_nxt = 32'd3001;
    expected.low.rcv_wnd = 30'd999;
    expected.high.snd_una = 32'd900;
    expected.low.state = ST_TIME_WAIT;
    check_result("fin acknowledging our fin in fin-wait-1", result, expected, 1'b1,
                 command(CMD_ACK, 1'b1, 1'b0, 1'b0, 1'b1, 32'd3001, 16'd999, 32'd0, 32'd900, 16'd100),
                 1'b1, event_expected(EVT_STATE, ST_TIME_WAIT, 31'd0));

    updated = base;
    updated.low.state = ST_FIN_WAIT_2;
    result = run(updated, 32'd3000, 32'd800, 16'd100, TCP_FIN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected = updated;
    expected.high.rcv_nxt = 32'd3001;
    expected.low.rcv_wnd = 30'd999;
    expected.low.state = ST_TIME_WAIT;
    check_result("fin in fin-wait-2", result, expected, 1'b1,
                 command(CMD_ACK, 1'b1, 1'b0, 1'b0, 1'b1, 32'd3001, 16'd999, 32'd0, 32'd800, 16'd100),
                 1'b1, event_expected(EVT_STATE, ST_TIME_WAIT, 31'd0));

    updated = base;
    updated.low.state = ST_CLOSE_WAIT;
    result = run(updated, 32'd3000, 32'd800, 16'd100, TCP_FIN | TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    check_result("fin in close-wait", result, updated, 1'b1,
                 command(CMD_ACK, 1'b0, 1'b0, 1'b0, 1'b1, 32'd3000, 16'd1000, 32'd0, 32'd800, 16'd100),
                 1'b0, NO_EVENT);

    // our fin acknowledged
    updated = base;
    updated.low.state = ST_FIN_WAIT_1;
    result = run(updated, 32'd3000, 32'd900, 16'd100, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected = updated;
    expected.high.snd_una = 32'd900;
    expected.low.state = ST_FIN_WAIT_2;
    check_result("fin-wait-1 to fin-wait-2", result, expected, 1'b1,
                 command(CMD_UPDATE, 1'b0, 1'b0, 1'b0, 1'b1, 32'd3000, 16'd1000, 32'd0, 32'd900, 16'd100),
                 1'b1, event_expected(EVT_STATE, ST_FIN_WAIT_2, 31'd0));

    updated.low.state = ST_CLOSING;
    result = run(updated, 32'd3000, 32'd900, 16'd100, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected.low.state = ST_TIME_WAIT;
    check_result("closing to time-wait", result, expected, 1'b1,
                 command(CMD_UPDATE, 1'b0, 1'b0, 1'b0, 1'b1, 32'd3000, 16'd1000, 32'd0, 32'd900, 16'd100),
                 1'b1, event_expected(EVT_STATE, ST_TIME_WAIT, 31'd0));

    updated.low.state = ST_LAST_ACK;
    result = run(updated, 32'd3000, 32'd900, 16'd100, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected.low.state = ST_CLOSED;
    check_result("last-ack to closed", result, expected, 1'b1,
                 command(CMD_UPDATE, 1'b0, 1'b0, 1'b0, 1'b1, 32'd3000, 16'd1000, 32'd0, 32'd900, 16'd100),
                 1'b1, event_expected(EVT_STATE, ST_CLOSED, 31'd0));

    // field updates
    base = connection(ST_ESTABLISHED, 32'd1, 30'd3000, 32'd5000, 32'd5000, 16'd1);
    expected = base;
    expected.high.snd_nxt = 32'd6448;
    check_value("SND.NXT update", 256'(field_update(base, UPDATE_SND_NXT, 1'b0, 32'd6448)), 256'(expected));

    result = run(expected, 32'd1, 32'd6448, 16'd1, TCP_ACK, 16'd0, NO_OPTIONS, EPOCH);
    expected.high.snd_una = 32'd6448;
    check_result("ack after SND.NXT update", result, expected, 1'b1,
                 command(CMD_UPDATE, 1'b0, 1'b0, 1'b0, 1'b1, 32'd1, 16'd3000, 32'd0, 32'd6448, 16'd1),
                 1'b0, NO_EVENT);

    expected = base;
    expected.high.snd_nxt = 32'd5001;
    expected.low.state = ST_FIN_WAIT_1;
    check_value("SND.NXT update with fin in established",
                256'(field_update(base, UPDATE_SND_NXT, 1'b1, 32'd5001)), 256'(expected));

    updated = base;
    updated.low.state = ST_CLOSE_WAIT;
    expected = updated;
    expected.high.snd_nxt = 32'd5001;
    expected.low.state = ST_LAST_ACK;
    check_value("SND.NXT update with fin in close-wait",
                256'(field_update(updated, UPDATE_SND_NXT, 1'b1, 32'd5001)), 256'(expected));

    updated.low.state = ST_FIN_WAIT_2;
    expected = updated;
    expected.high.snd_nxt = 32'd5001;
    check_value("SND.NXT update with fin in fin-wait-2",
                256'(field_update(updated, UPDATE_SND_NXT, 1'b1, 32'd5001)), 256'(expected));

    expected = base;
    expected.low.rcv_wnd = 30'd4000;
    check_value("RCV.WND update", 256'(field_update(base, UPDATE_RCV_WND, 1'b0, 32'd1000)), 256'(expected));

    updated = base;
    updated.low.rcv_wnd = 30'h3fffff00;
    expected = updated;
    expected.low.rcv_wnd = 30'h3fffffff;
    check_value("RCV.WND update held at 2^30 - 1",
                256'(field_update(updated, UPDATE_RCV_WND, 1'b0, 32'h00000200)), 256'(expected));

    expected = base;
    expected.low.rcv_wnd = 30'h3fffffff;
    check_value("RCV.WND update by 2^32 - 1",
                256'(field_update(base, UPDATE_RCV_WND, 1'b0, 32'hffffffff)), 256'(expected));

    base = connection(ST_ESTABLISHED, 32'd1000, 30'd0, 32'd50, 32'd50, 16'd9);
    updated = field_update(base, UPDATE_RCV_WND, 1'b0, 32'd100);
    result = run(updated, 32'd1000, 32'd50, 16'd9, TCP_ACK, 16'd100, NO_OPTIONS, EPOCH);
    expected = base;
    expected.high.rcv_nxt = 32'd1100;
    check_result("data after window reopened", result, expected, 1'b1,
                 command(CMD_DELIVER, 1'b0, 1'b0, 1'b0, 1'b1, 32'd1100, 16'd0, 32'd0, 32'd50, 16'd9),
                 1'b0, NO_EVENT);

    // ccb ring words
    base = '0;
    base.high.rcv_nxt = 32'h11111111;
    base.high.snd_una = 32'h22222222;
    base.high.snd_nxt = 32'h33333333;
    base.high.ts_recent = 32'h44444444;
    base.low.rcv_wnd = 30'h1000;
    base.low.rcv_scale = 4'd7;
    base.low.snd_wnd = 16'habcd;
    base.low.snd_scale = 4'd5;
    base.low.state = ST_ESTABLISHED;
    base.low.ts_epoch = 3'd6;
    base.low.ws_ok = 1'b1;
    base.low.ts_ok = 1'b1;
    check_value("ring word 0", 256'(ccb_word(base, 0)), 256'h11111111);
    check_value("ring word 1", 256'(ccb_word(base, 1)), 256'h22222222);
    check_value("ring word 2", 256'(ccb_word(base, 2)), 256'h33333333);
    check_value("ring word 3", 256'(ccb_word(base, 3)), 256'h44444444);
    check_value("ring word 4", 256'(ccb_word(base, 4)), 256'hc0001000);
    check_value("ring word 5", 256'(ccb_word(base, 5)), 256'hb916af35);
    words[0] = 32'h11111111;
    words[1] = 32'h22222222;
    words[2] = 32'h33333333;
    words[3] = 32'h44444444;
    words[4] = 32'hc0001000;
    words[5] = 32'hb916af35;
    check_value("ccb from ring words", 256'(ccb_from_words(words)), 256'(base));

    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  end

endmodule
