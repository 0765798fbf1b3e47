`timescale 1ns/1ps

package rxe_tb_pkg;

  import rxe_pkg::*;

  localparam int TAGS = 4096;
  localparam int ERROR_LIMIT = 10;
  localparam int RING_WORDS_MAX = 16;

  // output streams
  localparam int STREAM_CMD0 = 0;
  localparam int STREAM_CMD1 = 1;
  localparam int STREAM_EVT = 2;

  // ready policies of the output streams
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // time
  real period_ns = 1.176;
  real ring_period_ns = 8.0;
  localparam real SHIFT_PERIOD_NS = 10.0;
  bit shift_clocks = 1'b0;
  longint unsigned core_cycle = 0;
  longint unsigned ring_cycle = 0;

  // outputs may lag a reset pin by its synchronizer and one pipeline stage
  localparam int CORE_RESET_SETTLE = 8;
  localparam int RING_RESET_SETTLE = 4;

  // reset state seen at the pins
  bit core_reset_active = 1'b1;
  real core_reset_fall_ns = -1.0e9;
  longint unsigned core_reset_cycles = 0;
  longint unsigned ring_reset_cycles = 0;

  // scan shift loads the state behind every pin, and nothing is judged until both resets have been held
  bit scan_loaded = 1'b0;

  // checks
  int unsigned error_count = 0;
  int unsigned check_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // own generator, so that a run repeats from its seed whatever the simulator does to $urandom
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 64'h1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // tags, unique among the descriptors that are queued or outstanding
  bit tag_busy [TAGS];
  int next_tag = 0;

  function automatic logic [11:0] tag_allocate();
    for (int i = 0; i < TAGS; i++) begin
      int candidate;
      candidate = (next_tag + i) % TAGS;
      if (!tag_busy[candidate]) begin
        tag_busy[candidate] = 1'b1;
        next_tag = (candidate + 1) % TAGS;
        return 12'(candidate);
      end
    end
    fail("testbench ran out of descriptor tags");
    return '0;
  endfunction

  // descriptor drivers
  typedef struct packed {
    desc_t first;
    desc_ext_t ext;
    logic [15:0] gap;
    logic [3:0] ext_gap;
  } desc_item_t;

  desc_item_t desc_queue [2][$];
  bit desc_busy [2] = '{1'b0, 1'b0};
  longint unsigned desc_accepted [2] = '{0, 0};
  int desc_ready_longest [2] = '{0, 0};

  function automatic bit has_ext(desc_t first);
    return int'(first.opt_len) > OPT_BYTES_FIRST;
  endfunction

  // output ready control
  int ready_policy [3] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int ready_percent [3] = '{100, 100, 100};
  longint unsigned last_output_cycle = 0;

  // ring packets
  typedef struct {
    int id;
    int length;
    logic [31:0] words [RING_WORDS_MAX];
    int gap;
    bit may_vanish;
  } ring_packet_t;

  typedef struct {
    bit lost;
    logic [1:0] status;
    int length;
    logic [31:0] words [RING_WORDS_MAX];
  } ring_result_t;

  ring_packet_t ring_send_queue [$];
  ring_packet_t ring_in_flight [$];
  ring_result_t ring_results [int];
  int ring_next_id = 0;

  function automatic logic [31:0] ring_header(logic [3:0] node, logic [2:0] op, logic [19:0] address);
    ring_header_t header;
    header = '0;
    header.node = node;
    header.op = op;
    header.address = address;
    return header;
  endfunction

  function automatic bit ring_op_reads(logic [2:0] op);
    return op == RING_REG_READ || op == RING_CCB_READ;
  endfunction

  // printing
  function automatic string cmd_text(cmd_t command);
    string flags;
    flags = $sformatf("op %0d engine %0d slot %0d tag %0d fin %0d psh %0d ts_valid %0d peer_update %0d",
                      command.opcode, command.engine, command.slot, command.tag, command.fin, command.psh,
                      command.ts_valid, command.peer_update);
    return {flags, $sformatf(" ack_no %h window %h tsecr %h peer_ack %h peer_wnd %h", command.ack_no,
                             command.window, command.tsecr, command.peer_ack, command.peer_wnd)};
  endfunction

  function automatic string evt_text(evt_t event_word);
    return $sformatf("code %0d engine %0d slot %0d state %0d tag %0d info %h", event_word.code,
                     event_word.engine, event_word.slot, event_word.state, event_word.tag, event_word.info);
  endfunction

  function automatic string ccb_text(ccb_t ccb);
    string sequence_part;
    sequence_part = $sformatf("rcv_nxt %h snd_una %h snd_nxt %h ts_recent %h", ccb.high.rcv_nxt,
                              ccb.high.snd_una, ccb.high.snd_nxt, ccb.high.ts_recent);
    return {sequence_part, $sformatf(" rcv_wnd %h rcv_scale %0d snd_wnd %h snd_scale %0d state %0d",
                                     ccb.low.rcv_wnd, ccb.low.rcv_scale, ccb.low.snd_wnd, ccb.low.snd_scale,
                                     ccb.low.state),
            $sformatf(" ts_epoch %0d ws_ok %0d sack_ok %0d ts_ok %0d", ccb.low.ts_epoch, ccb.low.ws_ok,
                      ccb.low.sack_ok, ccb.low.ts_ok)};
  endfunction

  function automatic string desc_text(desc_t first);
    return $sformatf("engine %0d slot %0d tag %0d seq %h ack %h wnd %h flags %h pay_len %0d opt_len %0d",
                     first.engine, first.slot, first.tag, first.seq, first.ack, first.wnd, first.flags,
                     first.pay_len, first.opt_len);
  endfunction

  function automatic string cmd_difference(cmd_t got, cmd_t expected);
    string text;
    text = "";
    if (got.opcode != expected.opcode) text = {text, $sformatf(" opcode %0d/%0d", got.opcode, expected.opcode)};
    if (got.engine != expected.engine) text = {text, $sformatf(" engine %0d/%0d", got.engine, expected.engine)};
    if (got.slot != expected.slot) text = {text, $sformatf(" slot %0d/%0d", got.slot, expected.slot)};
    if (got.tag != expected.tag) text = {text, $sformatf(" tag %0d/%0d", got.tag, expected.tag)};
    if (got.fin != expected.fin) text = {text, $sformatf(" fin %0d/%0d", got.fin, expected.fin)};
    if (got.psh != expected.psh) text = {text, $sformatf(" psh %0d/%0d", got.psh, expected.psh)};
    if (got.ts_valid != expected.ts_valid)
      text = {text, $sformatf(" ts_valid %0d/%0d", got.ts_valid, expected.ts_valid)};
    if (got.peer_update != expected.peer_update)
      text = {text, $sformatf(" peer_update %0d/%0d", got.peer_update, expected.peer_update)};
    if (got.ack_no != expected.ack_no) text = {text, $sformatf(" ack_no %h/%h", got.ack_no, expected.ack_no)};
    if (got.window != expected.window) text = {text, $sformatf(" window %h/%h", got.window, expected.window)};
    if (got.tsecr != expected.tsecr) text = {text, $sformatf(" tsecr %h/%h", got.tsecr, expected.tsecr)};
    if (got.peer_ack != expected.peer_ack)
      text = {text, $sformatf(" peer_ack %h/%h", got.peer_ack, expected.peer_ack)};
    if (got.peer_wnd != expected.peer_wnd)
      text = {text, $sformatf(" peer_wnd %h/%h", got.peer_wnd, expected.peer_wnd)};
    return text;
  endfunction

  function automatic string evt_difference(evt_t got, evt_t expected);
    string text;
    text = "";
    if (got.code != expected.code) text = {text, $sformatf(" code %0d/%0d", got.code, expected.code)};
    if (got.engine != expected.engine) text = {text, $sformatf(" engine %0d/%0d", got.engine, expected.engine)};
    if (got.slot != expected.slot) text = {text, $sformatf(" slot %0d/%0d", got.slot, expected.slot)};
    if (got.state != expected.state) text = {text, $sformatf(" state %0d/%0d", got.state, expected.state)};
    if (got.tag != expected.tag) text = {text, $sformatf(" tag %0d/%0d", got.tag, expected.tag)};
    if (got.info != expected.info) text = {text, $sformatf(" info %h/%h", got.info, expected.info)};
    return text;
  endfunction

endpackage
