package rxe_pkg;

  // sizes
  localparam int SLOT_BITS = 10;
  localparam int ENGINE_BITS = 3;
  localparam int DESC_BITS = 256;
  localparam int CMD_BITS = 160;
  localparam int EVT_BITS = 64;
  localparam int RING_BITS = 32;
  localparam int CCB_BITS = 192;
  localparam int BANK_ADDR_BITS = 8;
  localparam int OPT_BYTES_FIRST = 15;
  localparam int OPT_BYTES_EXT = 25;
  localparam int OPT_BYTES = 40;
  localparam int DESC_CREDITS = 4;
  localparam int CMD_CREDITS = 4;
  localparam int EVT_CREDITS = 2;
  localparam int CORE_CHAINS = 4;
  localparam int RING_CHAINS = 1;
  localparam int SCAN_CHAINS = CORE_CHAINS + RING_CHAINS;

  // tcp flag bits in desc_t.flags
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;
  localparam int FLAG_URG = 5;
  localparam int FLAG_ECE = 6;
  localparam int FLAG_CWR = 7;

  // descriptor, first beat
  typedef struct packed {
    logic ext;
    logic [11:0] tag;
    logic [OPT_BYTES_FIRST-1:0][7:0] opt;
    logic [5:0] opt_len;
    logic [15:0] pay_len;
    logic [7:0] flags;
    logic [15:0] wnd;
    logic [31:0] ack;
    logic [31:0] seq;
    logic [ENGINE_BITS-1:0] engine;
    logic [SLOT_BITS-1:0] slot;
  } desc_t;

  // descriptor, extension beat
  typedef struct packed {
    logic ext;
    logic [54:0] zero;
    logic [OPT_BYTES_EXT-1:0][7:0] opt;
  } desc_ext_t;

  // connection states
  typedef enum logic [3:0] {
    ST_CLOSED = 4'd0,
    ST_LISTEN = 4'd1,
    ST_SYN_SENT = 4'd2,
    ST_SYN_RECEIVED = 4'd3,
    ST_ESTABLISHED = 4'd4,
    ST_FIN_WAIT_1 = 4'd5,
    ST_FIN_WAIT_2 = 4'd6,
    ST_CLOSE_WAIT = 4'd7,
    ST_CLOSING = 4'd8,
    ST_LAST_ACK = 4'd9,
    ST_TIME_WAIT = 4'd10
  } tcp_state_t;

  // ccb, 64-bit word
  typedef struct packed {
    logic ts_ok;
    logic sack_ok;
    logic ws_ok;
    logic [2:0] ts_epoch;
    logic [3:0] state;
    logic [3:0] snd_scale;
    logic [15:0] snd_wnd;
    logic [3:0] rcv_scale;
    logic [29:0] rcv_wnd;
  } ccb_low_t;

  // ccb, 128-bit word
  typedef struct packed {
    logic [31:0] ts_recent;
    logic [31:0] snd_nxt;
    logic [31:0] snd_una;
    logic [31:0] rcv_nxt;
  } ccb_high_t;

  typedef struct packed {
    ccb_low_t low;
    ccb_high_t high;
  } ccb_t;

  // command opcodes
  localparam logic [2:0] CMD_DELIVER = 3'd1;
  localparam logic [2:0] CMD_ACK = 3'd2;
  localparam logic [2:0] CMD_UPDATE = 3'd3;
  localparam logic [2:0] CMD_RST = 3'd4;
  localparam logic [2:0] CMD_CHALLENGE_ACK = 3'd5;
  localparam logic [2:0] CMD_DROP = 3'd6;

  typedef struct packed {
    logic [15:0] peer_wnd;
    logic [31:0] peer_ack;
    logic [31:0] tsecr;
    logic [15:0] window;
    logic [31:0] ack_no;
    logic peer_update;
    logic ts_valid;
    logic psh;
    logic fin;
    logic [11:0] tag;
    logic [SLOT_BITS-1:0] slot;
    logic [ENGINE_BITS-1:0] engine;
    logic [2:0] opcode;
  } cmd_t;

  // event codes
  localparam logic [3:0] EVT_ESTABLISHED = 4'd1;
  localparam logic [3:0] EVT_PEER_RESET = 4'd2;
  localparam logic [3:0] EVT_SYN_RESET = 4'd3;
  localparam logic [3:0] EVT_STATE = 4'd4;
  localparam logic [3:0] EVT_PUNT = 4'd5;
  localparam logic [3:0] EVT_BAD_ENGINE = 4'd6;
  localparam logic [3:0] EVT_CHALLENGE_LIMIT = 4'd8;
  localparam logic [3:0] EVT_TS_MISSING = 4'd9;

  typedef struct packed {
    logic [30:0] info;
    logic [11:0] tag;
    logic [3:0] state;
    logic [SLOT_BITS-1:0] slot;
    logic [ENGINE_BITS-1:0] engine;
    logic [3:0] code;
  } evt_t;

  // ring packets
  localparam logic [2:0] RING_REG_READ = 3'd0;
  localparam logic [2:0] RING_REG_WRITE = 3'd1;
  localparam logic [2:0] RING_CCB_INSTALL = 3'd2;
  localparam logic [2:0] RING_CCB_READ = 3'd3;
  localparam logic [2:0] RING_FIELD_UPDATE = 3'd4;

  localparam logic [1:0] RING_STATUS_OPEN = 2'd0;
  localparam logic [1:0] RING_STATUS_DONE = 2'd1;
  localparam logic [1:0] RING_STATUS_RETRY = 2'd2;
  localparam logic [1:0] RING_STATUS_ERROR = 2'd3;

  typedef struct packed {
    logic [3:0] node;
    logic [2:0] op;
    logic [4:0] zero;
    logic [19:0] address;
  } ring_header_t;

  // field update kinds
  localparam logic UPDATE_SND_NXT = 1'b0;
  localparam logic UPDATE_RCV_WND = 1'b1;

  // register addresses
  localparam logic [19:0] REG_STATUS = 20'h00000;
  localparam logic [19:0] REG_ID = 20'h00001;
  localparam logic [19:0] REG_TS_EPOCH = 20'h00010;
  localparam logic [19:0] REG_SEG_COUNT = 20'h00011;
  localparam logic [19:0] REG_DROP_COUNT = 20'h00012;
  localparam logic [19:0] REG_BAD_ENGINE_COUNT0 = 20'h00010;
  localparam logic [19:0] REG_BAD_ENGINE_COUNT1 = 20'h00011;

  // core-side request from a ring node
  typedef struct packed {
    logic [2:0] op;
    logic [19:0] address;
    logic [CCB_BITS-1:0] data;
  } ring_request_t;

  // engine pipeline
  typedef struct packed {
    logic sack_permitted;
    logic ws_present;
    logic [3:0] ws;
    logic [15:0] mss;
    logic ts_present;
    logic [31:0] tsval;
  } option_result_t;

  typedef struct packed {
    logic punt;
    logic acceptable;
    logic seq_in_window;
    logic paws_fail;
    logic seq_eq_nxt;
    logic seq_le_nxt;
    logic una_lt_ack;
    logic ack_gt_nxt;
    logic ack_eq_una;
    logic ack_eq_nxt;
    logic ts_newer;
    logic data_fits;
    logic data_in_order;
    logic data_fills;
    logic wnd_zero;
  } compare_result_t;

  typedef struct packed {
    logic segment;
    logic command;
    logic [2:0] opcode;
    logic notify;
    logic [3:0] code;
    logic fin;
    logic psh;
    logic peer_update;
    logic [31:0] sequence_number;
    logic [11:0] tag;
    logic [SLOT_BITS-1:0] slot;
  } decision_t;

endpackage
