package rxe_stimulus_pkg;

  import rxe_pkg::*;

  // tcp flag masks
  localparam logic [7:0] TCP_FIN = 8'(1 << FLAG_FIN);
  localparam logic [7:0] TCP_SYN = 8'(1 << FLAG_SYN);
  localparam logic [7:0] TCP_RST = 8'(1 << FLAG_RST);
  localparam logic [7:0] TCP_PSH = 8'(1 << FLAG_PSH);
  localparam logic [7:0] TCP_ACK = 8'(1 << FLAG_ACK);

  // option area after nop and sack removal
  typedef struct packed {
    logic [5:0] length;
    logic [OPT_BYTES-1:0][7:0] bytes;
  } option_list_t;

  // append one raw byte
  function automatic option_list_t options_add_byte(option_list_t list, logic [7:0] value);
    if (int'(list.length) >= OPT_BYTES) begin
      $error("option area is full at %0d bytes", OPT_BYTES);
      return list;
    end
    list.bytes[list.length] = value;
    list.length = list.length + 6'd1;
    return list;
  endfunction

  // mss, kind 2
  function automatic option_list_t options_add_mss(option_list_t list, logic [15:0] mss);
    list = options_add_byte(list, 8'd2);
    list = options_add_byte(list, 8'd4);
    list = options_add_byte(list, mss[15:8]);
    list = options_add_byte(list, mss[7:0]);
    return list;
  endfunction

  // window scale, kind 3
  function automatic option_list_t options_add_ws(option_list_t list, logic [7:0] shift);
    list = options_add_byte(list, 8'd3);
    list = options_add_byte(list, 8'd3);
    list = options_add_byte(list, shift);
    return list;
  endfunction

  // sack permitted, kind 4
  function automatic option_list_t options_add_sack_permitted(option_list_t list);
    list = options_add_byte(list, 8'd4);
    list = options_add_byte(list, 8'd2);
    return list;
  endfunction

  // timestamps, kind 8
  function automatic option_list_t options_add_timestamps(option_list_t list, logic [31:0] tsval,
                                                          logic [31:0] tsecr);
    list = options_add_byte(list, 8'd8);
    list = options_add_byte(list, 8'd10);
    for (int i = 3; i >= 0; i--)
      list = options_add_byte(list, tsval[8*i +: 8]);
    for (int i = 3; i >= 0; i--)
      list = options_add_byte(list, tsecr[8*i +: 8]);
    return list;
  endfunction

  // tcp-md5 signature, kind 19
  function automatic option_list_t options_add_md5(option_list_t list, logic [127:0] digest);
    list = options_add_byte(list, 8'd19);
    list = options_add_byte(list, 8'd18);
    for (int i = 15; i >= 0; i--)
      list = options_add_byte(list, digest[8*i +: 8]);
    return list;
  endfunction

  // linux syn-ack with its nop removed, 19 bytes
  function automatic option_list_t linux_syn_ack_options(logic [15:0] mss, logic [31:0] tsval,
                                                         logic [31:0] tsecr, logic [7:0] shift);
    option_list_t list;
    list = '0;
    list = options_add_mss(list, mss);
    list = options_add_sack_permitted(list);
    list = options_add_timestamps(list, tsval, tsecr);
    list = options_add_ws(list, shift);
    return list;
  endfunction

  // md5 and timestamps with their nops removed, 28 bytes
  function automatic option_list_t md5_timestamp_options(logic [127:0] digest, logic [31:0] tsval,
                                                         logic [31:0] tsecr);
    option_list_t list;
    list = '0;
    list = options_add_md5(list, digest);
    list = options_add_timestamps(list, tsval, tsecr);
    return list;
  endfunction

  // first beat
  function automatic desc_t build_desc(logic [9:0] slot, logic [2:0] engine, logic [31:0] seq,
                                       logic [31:0] ack, logic [15:0] wnd, logic [7:0] flags,
                                       logic [15:0] pay_len, logic [11:0] tag, option_list_t options);
    desc_t first;
    first = '0;
    first.slot = slot;
    first.engine = engine;
    first.seq = seq;
    first.ack = ack;
    first.wnd = wnd;
    first.flags = flags;
    first.pay_len = pay_len;
    first.opt_len = options.length;
    for (int i = 0; i < OPT_BYTES_FIRST; i++)
      first.opt[i] = options.bytes[i];
    first.tag = tag;
    return first;
  endfunction

  // extension beat
  function automatic desc_ext_t build_ext(option_list_t options);
    desc_ext_t ext;
    ext = '0;
    ext.ext = 1'b1;
    for (int i = 0; i < OPT_BYTES_EXT; i++)
      ext.opt[i] = options.bytes[OPT_BYTES_FIRST + i];
    return ext;
  endfunction

  // beats that a descriptor takes
  function automatic int desc_beats(desc_t first);
    return int'(first.opt_len) > OPT_BYTES_FIRST ? 2 : 1;
  endfunction

endpackage
