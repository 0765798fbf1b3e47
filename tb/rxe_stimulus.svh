class stimulus;

  static peer_t peers [CONNECTIONS];

  // ccbs
  static function ccb_t make_ccb(logic [3:0] state, logic [31:0] rcv_nxt, logic [29:0] rcv_wnd,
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

  static function ccb_t random_established();
    ccb_t ccb;
    ccb = make_ccb(ST_ESTABLISHED, random32(), 30'(random_range(4_000_000, 16_000_000)), random32(), '0,
                   16'(random32()));
    ccb.high.snd_nxt = ccb.high.snd_una + 32'(random_range(1000, 1_000_000));
    ccb.low.rcv_scale = 4'(random_range(0, 9));
    ccb.low.snd_scale = 4'(random_range(0, 14));
    ccb.low.ws_ok = 1'b1;
    ccb.low.sack_ok = random_percent(70);
    ccb.low.ts_ok = random_percent(50);
    ccb.high.ts_recent = random32();
    return ccb;
  endfunction

  static function void peer_from_ccb(int connection, ccb_t ccb);
    peers[connection].seq = ccb.high.rcv_nxt;
    peers[connection].ack = ccb.high.snd_una;
    peers[connection].limit = ccb.high.snd_nxt;
    peers[connection].tsval = ccb.high.ts_recent + 32'd1;
    peers[connection].ts = ccb.low.ts_ok;
  endfunction

  // descriptors
  static function desc_item_t segment(int connection, logic [31:0] seq, logic [31:0] ack, logic [15:0] wnd,
                                      logic [7:0] flags, logic [15:0] pay_len, option_list_t options,
                                      int gap);
    desc_item_t item;
    logic [11:0] tag;
    tag = tag_allocate();
    item.first = build_desc(10'(slot_of(connection)), 3'(engine_of(connection)), seq, ack, wnd, flags, pay_len, tag,
                            options);
    item.ext = has_ext(item.first) ? build_ext(options) : '0;
    item.gap = 16'(gap);
    item.ext_gap = '0;
    return item;
  endfunction

  static function option_list_t timestamps(logic [31:0] tsval);
    return options_add_timestamps('0, tsval, 32'd0);
  endfunction

  static function logic [13:0][31:0] ccb_payload(ccb_t ccb);
    logic [13:0][31:0] payload;
    payload = '0;
    for (int i = 0; i < 6; i++)
      payload[i] = ccb_word(ccb, i);
    return payload;
  endfunction

  static function ccb_t ccb_from_result(ring_result_t result);
    logic [5:0][31:0] words;
    for (int i = 0; i < 6; i++)
      words[i] = result.words[1 + i];
    return ccb_from_words(words);
  endfunction

  // ring
  static function int ring_post(logic [3:0] node, logic [2:0] op, logic [19:0] address,
                                logic [13:0][31:0] payload, int count, int gap, bit may_vanish);
    ring_packet_t packet;
    packet.id = ring_next_id++;
    packet.length = count + 2;
    for (int i = 0; i < RING_WORDS_MAX; i++)
      packet.words[i] = '0;
    packet.words[0] = ring_header(node, op, address);
    for (int i = 0; i < count; i++)
      packet.words[1 + i] = payload[i];
    packet.gap = gap;
    packet.may_vanish = may_vanish;
    ring_send_queue.push_back(packet);
    return packet.id;
  endfunction

  static function desc_item_t traffic_segment(int connection, bit acks_only);
    peer_t peer;
    option_list_t options;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [31:0] room;
    logic [15:0] pay_len;
    logic [7:0] flags;
    int choice;
    int back;

    peer = peers[connection];
    options = '0;
    flags = TCP_ACK;

    // acknowledgement moves toward what the engine has sent
    ack = peer.ack;
    room = peer.limit - peer.ack;
    if (room != 0 && random_percent(60)) begin
      ack = peer.ack + ((room < 20000) ? room : 32'(random_range(1, 20000)));
      peer.ack = ack;
    end

    if (peer.ts) begin
      peer.tsval = peer.tsval + 32'(random_range(0, 3));
      options = options_add_timestamps(options, peer.tsval, random32());
    end

    choice = random_below(100);
    seq = peer.seq;
    pay_len = 0;
    if (acks_only) begin
      // a pure ack whose sack blocks the parser already removed
      if (choice < 10)
        ack = peers[connection].ack;
    end else if (choice < 65) begin
      pay_len = 16'(random_range(1, 1460));
      peer.seq = peer.seq + 32'(pay_len);
      if (random_percent(30))
        flags |= TCP_PSH;
    end else if (choice < 80) begin
      pay_len = 0;
    end else if (choice < 88) begin
      seq = peer.seq + 32'(random_range(1, 2000));
      pay_len = 16'(random_range(1, 1460));
    end else if (choice < 94) begin
      back = random_range(100, 3000);
      seq = peer.seq - 32'(back);
      pay_len = 16'(random_range(1, back));
    end else if (choice < 97 && peer.ts) begin
      options = md5_timestamp_options({random32(), random32(), random32(), random32()}, peer.tsval, random32());
      pay_len = 16'(random_range(1, 1460));
      peer.seq = peer.seq + 32'(pay_len);
    end else begin
      seq = peer.seq - 32'd1;
    end

    peers[connection] = peer;
    return segment(connection, seq, ack, 16'(random32()), flags, pay_len, options, 0);
  endfunction

  // one port's connections: engine uniformly random, slots 16 * port to 16 * port + 3
  static function int traffic_connection(int port);
    return connection_id(random_below(ENGINES), 16 * port + random_below(4));
  endfunction

  static function int run_length();
    int choice;
    choice = random_below(100);
    if (choice < 40)
      return 1;
    if (choice < 70)
      return 2;
    return 3;
  endfunction

  static function desc_item_t data_segment(int connection, int gap);
    peer_t peer;
    option_list_t options;
    logic [15:0] pay_len;
    logic [31:0] seq;
    peer = peers[connection];
    options = '0;
    if (peer.ts) begin
      peer.tsval = peer.tsval + 32'(random_range(0, 2));
      options = options_add_timestamps(options, peer.tsval, random32());
    end
    if (peer.limit != peer.ack && random_percent(50))
      peer.ack = peer.ack + 32'd1;
    pay_len = 16'(random_range(1, 1460));
    seq = peer.seq;
    peer.seq = peer.seq + 32'(pay_len);
    peers[connection] = peer;
    return segment(connection, seq, peer.ack, 16'(random32()), TCP_ACK | TCP_PSH, pay_len, options, gap);
  endfunction

  // option layouts, each seen in the syn-ack of its own connection
  static function option_list_t padding(option_list_t list, int count);
    for (int i = 0; i < count; i++)
      list = options_add_byte(list, 8'(8'h40 + i));
    return list;
  endfunction

  static function option_list_t unknown_option(option_list_t list, int length);
    list = options_add_byte(list, 8'd30);
    list = options_add_byte(list, 8'(length));
    return padding(list, length - 2);
  endfunction

  static function option_list_t option_layout(int layout);
    option_list_t list;
    list = '0;
    case (layout)
      0: list = linux_syn_ack_options(16'd1460, 32'h1234_5678, 32'd0, 8'd7);
      1: list = linux_syn_ack_options(16'd1460, 32'h1234_5678, 32'd0, 8'd15);
      2: list = linux_syn_ack_options(16'd9000, 32'h0000_0001, 32'd0, 8'd2);
      3: list = md5_timestamp_options(128'h0123_4567_89ab_cdef_0123_4567_89ab_cdef, 32'hcafe_0001, 32'd0);
      4: begin
        list = options_add_byte(list, 8'd2);
        list = options_add_byte(list, 8'd5);
        list = padding(list, 3);
        list = options_add_mss(list, 16'd1400);
        list = options_add_sack_permitted(list);
      end
      5: begin
        list = options_add_byte(list, 8'd30);
        list = options_add_byte(list, 8'd1);
        list = options_add_timestamps(list, 32'h5555_0000, 32'd0);
      end
      6: begin
        list = options_add_sack_permitted(list);
        list = options_add_ws(list, 8'd5);
        list.length = 6'd4;
      end
      7: begin
        for (int i = 0; i < 8; i++)
          list = unknown_option(list, 2);
        list = options_add_ws(list, 8'd6);
      end
      8: begin
        for (int i = 0; i < 7; i++)
          list = unknown_option(list, 2);
        list = options_add_ws(list, 8'd6);
      end
      9: begin
        list = options_add_byte(list, 8'd0);
        list = options_add_timestamps(list, 32'h6666_0000, 32'd0);
      end
      10: begin
        for (int i = 0; i < 3; i++)
          list = options_add_byte(list, 8'd1);
        list = options_add_mss(list, 16'd536);
      end
      11: begin
        for (int i = 0; i < 8; i++)
          list = options_add_byte(list, 8'd1);
        list = options_add_mss(list, 16'd536);
      end
      12: begin
        list = options_add_byte(list, 8'd2);
      end
      13: begin
        list = options_add_byte(list, 8'd8);
        list = options_add_byte(list, 8'd8);
        list = padding(list, 6);
        list = options_add_timestamps(list, 32'h7777_0000, 32'd0);
      end
      14: ;
      15: begin
        list = md5_timestamp_options(128'hfedc_ba98_7654_3210_fedc_ba98_7654_3210, 32'h8888_0000, 32'd0);
        list = options_add_mss(list, 16'd1200);
        list = options_add_sack_permitted(list);
        list = options_add_ws(list, 8'd9);
        list = unknown_option(list, 3);
      end
      16: begin
        list = options_add_ws(list, 8'd14);
        list = options_add_byte(list, 8'd4);
        list = options_add_byte(list, 8'd3);
        list = options_add_byte(list, 8'd0);
        list = options_add_mss(list, 16'd1000);
      end
      17: begin
        list = unknown_option(list, 13);
        list = options_add_mss(list, 16'd1300);
        list = options_add_ws(list, 8'd3);
      end
      18: begin
        list = options_add_byte(list, 8'd30);
        list = options_add_byte(list, 8'd0);
        list = options_add_mss(list, 16'd1300);
      end
      19: begin
        list = unknown_option(list, 9);
        list = options_add_timestamps(list, 32'h9999_0000, 32'd0);
        list = options_add_sack_permitted(list);
        list = options_add_ws(list, 8'd1);
      end
      20: begin
        list = options_add_ws(list, 8'd4);
        list = options_add_ws(list, 8'd11);
        list = options_add_mss(list, 16'd1000);
        list = options_add_mss(list, 16'd2000);
      end
      default: begin
        list = options_add_timestamps(list, 32'haaaa_0000, 32'd0);
        list = unknown_option(list, 30);
      end
    endcase
    return list;
  endfunction

endclass
