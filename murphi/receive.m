-- sequence numbers run modulo 16 in place of 2^32 and windows reach 2 bytes
-- in place of 2^30 - 1, so the modular comparisons wrap within a few segments
const
  SEQ_SIZE: 16;
  HALF: 8;
  WND_MAX: 2;
  PAY_MAX: 2;
  TX_FLIGHT: 2;
  AGE_MAX: 6;
  NET_SIZE: 2;
  PEER_WND_MAX: 0;
  FIN_PAST_WINDOW: true;
  SYN_DATA: true;

type
  seq_t: 0..SEQ_SIZE-1;
  wnd_t: 0..WND_MAX;
  pay_t: 0..PAY_MAX;
  peer_wnd_t: 0..PEER_WND_MAX;
  slot_t: scalarset(NET_SIZE);

  tcp_state: enum {
    CLOSED, SYN_SENT, SYN_RECEIVED, ESTABLISHED, FIN_WAIT_1, FIN_WAIT_2,
    CLOSE_WAIT, CLOSING, LAST_ACK, TIME_WAIT
  };

  opening: enum { ACTIVE, PASSIVE, INSTALLED };

  update_kind: enum { SND_NXT, RCV_WND };

  segment: record
    seq: seq_t;
    ack: seq_t;
    pay: pay_t;
    syn: boolean;
    fin: boolean;
    rst: boolean;
    ackf: boolean;
    wnd: peer_wnd_t;
  end;

  field_update: record
    kind: update_kind;
    value: seq_t;
    fin: boolean;
  end;

var
  -- ccb
  state: tcp_state;
  rcv_nxt: seq_t;
  rcv_wnd: wnd_t;
  snd_una: seq_t;
  snd_nxt: seq_t;
  snd_wnd: peer_wnd_t;

  -- peer
  peer_iss: seq_t;
  peer_resets: boolean;
  peer_synced: boolean;
  peer_una: seq_t;
  peer_end: seq_t;
  peer_fin: boolean;
  peer_ack: seq_t;
  peer_wnd: peer_wnd_t;

  -- our transmit side and firmware
  tx_nxt: seq_t;
  tx_fin: boolean;
  pending: field_update;

  net: array [slot_t] of segment;

  right_edge: seq_t;
  abnormal: boolean;

function add(a: seq_t; n: 0..SEQ_SIZE): seq_t;
begin
  return (a + n) % SEQ_SIZE;
end;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SIZE - b) % SEQ_SIZE;
end;

function before(a: seq_t; b: seq_t): boolean;
begin
  return dist(a, b) >= HALF;
end;

function peer_total(): seq_t;
begin
  return peer_fin ? add(peer_end, 1) : peer_end;
end;

function synchronized(): boolean;
begin
  return state != CLOSED & state != SYN_SENT;
end;

function live(): boolean;
begin
  return state != CLOSED & state != TIME_WAIT;
end;

function receives_data(s: tcp_state): boolean;
begin
  return s = ESTABLISHED | s = FIN_WAIT_1 | s = FIN_WAIT_2;
end;

procedure abort();
begin
  state := CLOSED;
  abnormal := true;
end;

procedure receive(s: segment);
var
  length: 0..PAY_MAX + 2;
  offset: seq_t;
  last: seq_t;
  acceptable: boolean;
  ack_ok: boolean;
  old_nxt: seq_t;
  advance: seq_t;
  delivered: boolean;
  fin_taken: boolean;
  place: seq_t;
begin
  -- syn-sent
  if state = SYN_SENT then
    if s.syn & !s.ackf then
      return;
    end;
    ack_ok := s.ackf & before(snd_una, s.ack) & !before(snd_nxt, s.ack);
    if s.ackf & !ack_ok then
      return;
    end;
    if s.rst then
      if ack_ok then
        abort();
      end;
      return;
    end;
    if s.syn & ack_ok then
      assert s.seq = peer_iss "syn-ack from another sequence space";
      rcv_nxt := add(s.seq, 1);
      snd_una := s.ack;
      snd_wnd := s.wnd;
      state := ESTABLISHED;
      right_edge := add(rcv_nxt, rcv_wnd);
    end;
    return;
  end;

  -- acceptability
  length := s.pay + (s.syn ? 1 : 0) + (s.fin ? 1 : 0);
  offset := dist(s.seq, rcv_nxt);
  if length = 0 then
    acceptable := (rcv_wnd = 0 & offset = 0) | (rcv_wnd > 0 & offset < rcv_wnd);
  else
    last := dist(add(s.seq, length - 1), rcv_nxt);
    acceptable := rcv_wnd > 0 & (offset < rcv_wnd | last < rcv_wnd);
  end;
  if !acceptable then
    return;
  end;

  -- rst, syn, ack flag
  -- a syn below rcv_nxt repeats one already taken and gets an ack
  if s.rst | (s.syn & offset < rcv_wnd) then
    abort();
    return;
  end;
  if s.syn then
    return;
  end;
  if !s.ackf then
    return;
  end;

  -- syn-received
  if state = SYN_RECEIVED then
    if before(snd_una, s.ack) & !before(snd_nxt, s.ack) then
      state := ESTABLISHED;
    else
      return;
    end;
  end;

  -- ack and window
  if before(snd_nxt, s.ack) then
    return;
  end;
  if before(snd_una, s.ack) then
    snd_una := s.ack;
    snd_wnd := s.wnd;
  elsif s.ack = snd_una & s.seq = rcv_nxt then
    snd_wnd := s.wnd;
  end;

  -- our fin acknowledged
  if s.ack = snd_nxt then
    switch state
    case FIN_WAIT_1: state := FIN_WAIT_2;
    case CLOSING: state := TIME_WAIT;
    case LAST_ACK: state := CLOSED;
    end;
  end;

  -- data
  old_nxt := rcv_nxt;
  delivered := false;
  if receives_data(state) & s.pay > 0 then
    advance := dist(add(s.seq, s.pay), rcv_nxt);
    if !before(rcv_nxt, s.seq) & !before(add(s.seq, s.pay), rcv_nxt)
       & advance > 0 & advance <= rcv_wnd then
      assert dist(old_nxt, s.seq) < s.pay "data accepted with a gap before it";
      rcv_nxt := add(s.seq, s.pay);
      rcv_wnd := rcv_wnd - advance;
      delivered := true;
      assert !before(peer_end, rcv_nxt) "rcv_nxt passed data the peer sent";
    end;
  end;

  -- fin
  fin_taken := false;
  if s.fin & receives_data(state) & add(s.seq, s.pay) = rcv_nxt & rcv_wnd > 0 then
    assert peer_fin & rcv_nxt = peer_end "fin taken where the peer sent none";
    rcv_nxt := add(rcv_nxt, 1);
    rcv_wnd := rcv_wnd - 1;
    fin_taken := true;
    switch state
    case ESTABLISHED: state := CLOSE_WAIT;
    case FIN_WAIT_1: state := CLOSING;
    case FIN_WAIT_2: state := TIME_WAIT;
    end;
  end;

  -- delivery placement
  if delivered then
    place := dist(rcv_nxt, s.pay + (fin_taken ? 1 : 0));
    assert place = s.seq "payload placed away from its sequence number";
  end;

  if state != CLOSED then
    assert add(rcv_nxt, rcv_wnd) = right_edge "right edge moved by a segment";
  end;
end;

procedure apply_update(u: field_update);
var
  edge: seq_t;
begin
  switch u.kind
  case SND_NXT:
    snd_nxt := u.value;
    if u.fin then
      switch state
      case ESTABLISHED: state := FIN_WAIT_1;
      case CLOSE_WAIT: state := LAST_ACK;
      end;
    end;
  case RCV_WND:
    edge := add(rcv_nxt, rcv_wnd);
    assert edge = right_edge "right edge moved before the update";
    rcv_wnd := (rcv_wnd + u.value > WND_MAX) ? WND_MAX : rcv_wnd + u.value;
    right_edge := add(rcv_nxt, rcv_wnd);
    assert dist(right_edge, edge) <= u.value "update moved the right edge too far";
  end;
end;

function free_slot(): boolean;
begin
  return exists i: slot_t do isundefined(net[i].seq) endexists;
end;

procedure post(s: segment);
var
  done: boolean;
begin
  done := false;
  for i: slot_t do
    if !done & isundefined(net[i].seq) then
      net[i] := s;
      done := true;
    end;
  end;
end;

-- every rule compares sequence numbers only by modular difference, so each
-- state is kept shifted until the peer's una and our una are both 0
procedure normalize();
var
  rx: seq_t;
  tx: seq_t;
begin
  rx := peer_una;
  tx := snd_una;
  peer_una := dist(peer_una, rx);
  peer_end := dist(peer_end, rx);
  if state = SYN_SENT | state = SYN_RECEIVED then
    peer_iss := dist(peer_iss, rx);
  else
    undefine peer_iss;
  end;
  if !isundefined(rcv_nxt) then
    rcv_nxt := dist(rcv_nxt, rx);
  end;
  if !isundefined(right_edge) then
    right_edge := dist(right_edge, rx);
  end;
  snd_una := dist(snd_una, tx);
  snd_nxt := dist(snd_nxt, tx);
  tx_nxt := dist(tx_nxt, tx);
  peer_ack := dist(peer_ack, tx);
  if !isundefined(pending.kind) then
    if pending.kind = SND_NXT then
      pending.value := dist(pending.value, tx);
    end;
  end;
  for i: slot_t do
    if !isundefined(net[i].seq) then
      net[i].seq := dist(net[i].seq, rx);
      net[i].ack := dist(net[i].ack, tx);
    end;
  end;
end;

-- an ack below snd_una compares alike at any distance, and a segment that ends
-- before rcv_nxt is never acceptable again, so both are folded
procedure fold();
var
  length: 0..PAY_MAX + 2;
  last: seq_t;
begin
  for i: slot_t do
    if !isundefined(net[i].seq) then
      if before(net[i].ack, snd_una) then
        net[i].ack := dist(snd_una, 1);
      end;
      if synchronized() then
        length := net[i].pay + (net[i].syn ? 1 : 0) + (net[i].fin ? 1 : 0);
        last := length = 0 ? net[i].seq : add(net[i].seq, length - 1);
        if before(last, rcv_nxt) then
          undefine net[i];
        end;
      end;
    end;
  end;
end;

procedure finish();
begin
  if live() then
    normalize();
    fold();
  else
    undefine net;
    undefine pending;
  end;
end;

procedure start(kind: opening; resets: boolean);
begin
  undefine net;
  undefine pending;
  abnormal := false;
  peer_resets := resets;
  peer_wnd := PEER_WND_MAX;
  peer_fin := false;
  tx_fin := false;
  snd_wnd := PEER_WND_MAX;
  rcv_wnd := WND_MAX;
  peer_iss := SEQ_SIZE - 1;
  peer_una := 0;
  peer_end := 0;
  snd_una := 0;
  switch kind
  case ACTIVE:
    state := SYN_SENT;
    undefine rcv_nxt;
    undefine right_edge;
    snd_nxt := 1;
    peer_synced := false;
  case PASSIVE:
    state := SYN_RECEIVED;
    rcv_nxt := 0;
    right_edge := rcv_wnd;
    snd_nxt := 1;
    peer_synced := true;
  case INSTALLED:
    state := ESTABLISHED;
    rcv_nxt := 0;
    right_edge := rcv_wnd;
    snd_nxt := 0;
    peer_synced := true;
  end;
  tx_nxt := snd_nxt;
  peer_ack := snd_nxt;
end;

ruleset kind: opening; resets: boolean do
  startstate "open"
  begin
    start(kind, resets);
  end;
end;

-- peer data, ack and fin
function first_seq(offset: 0..WND_MAX + 1; pay: pay_t; fin: boolean;
                   syn: boolean): seq_t;
begin
  if syn then
    return add(peer_iss, 1);
  elsif pay = 0 then
    return fin ? peer_end : peer_total();
  else
    return add(peer_una, offset);
  end;
end;

-- new data stays inside the window that the peer last heard of
function honest(offset: 0..WND_MAX + 1; pay: pay_t; fin: boolean;
                syn: boolean): boolean;
var
  base: seq_t;
  stop: seq_t;
  reach: seq_t;
begin
  if syn then
    if !(state = SYN_SENT | state = SYN_RECEIVED) | offset != 0 | fin
       | (pay > 0 & !SYN_DATA) then
      return false;
    end;
  elsif !peer_synced | (pay = 0 & offset != 0) then
    return false;
  end;
  base := first_seq(offset, pay, fin, syn);
  stop := add(base, pay);
  reach := dist(stop, peer_una);
  if pay > 0 then
    if dist(base, peer_una) > dist(peer_end, peer_una) then
      return false;
    end;
    if reach > dist(peer_end, peer_una) then
      if peer_fin | reach > WND_MAX + 1 then
        return false;
      end;
      if isundefined(right_edge) then
        if reach > WND_MAX then
          return false;
        end;
      elsif reach > dist(right_edge, peer_una) | reach > WND_MAX then
        -- a zero-window probe carries the first byte past the edge
        if !(pay = 1 & base = right_edge & peer_end = right_edge) then
          return false;
        end;
      end;
    end;
  end;
  if fin then
    if peer_fin then
      return stop = peer_end;
    end;
    if reach < dist(peer_end, peer_una) then
      return false;
    end;
    if !FIN_PAST_WINDOW & !isundefined(right_edge) then
      if reach + 1 > dist(right_edge, peer_una) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- with the network full the segment is lost, which matters only when it
-- carries something new
function extends_stream(offset: 0..WND_MAX + 1; pay: pay_t; fin: boolean;
                        syn: boolean): boolean;
var
  stop: seq_t;
begin
  stop := add(first_seq(offset, pay, fin, syn), pay);
  return (fin & !peer_fin)
         | (pay > 0 & dist(stop, peer_una) > dist(peer_end, peer_una));
end;

ruleset offset: 0..WND_MAX + 1; pay: pay_t; fin: boolean; syn: boolean do
  rule "peer sends"
    live() & honest(offset, pay, fin, syn)
    & (free_slot() | extends_stream(offset, pay, fin, syn))
  ==>
  var
    s: segment;
    base: seq_t;
    stop: seq_t;
  begin
    base := first_seq(offset, pay, fin, syn);
    stop := add(base, pay);
    if pay > 0 & dist(stop, peer_una) > dist(peer_end, peer_una) then
      peer_end := stop;
    end;
    if fin then
      peer_fin := true;
    end;
    s.seq := syn ? peer_iss : base;
    s.pay := pay;
    s.syn := syn;
    s.fin := fin;
    s.rst := false;
    s.ackf := !(syn & state = SYN_RECEIVED);
    s.ack := peer_ack;
    s.wnd := peer_wnd;
    post(s);
    finish();
  end;
end;

rule "peer resets"
  live() & free_slot() & peer_resets
==>
var
  s: segment;
begin
  s.seq := peer_total();
  s.pay := 0;
  s.syn := false;
  s.fin := false;
  s.rst := true;
  s.ackf := true;
  s.ack := peer_ack;
  s.wnd := peer_wnd;
  post(s);
  finish();
end;

rule "peer hears our handshake ack"
  !peer_synced & live() & synchronized()
==>
begin
  peer_synced := true;
  finish();
end;

ruleset step: 1..WND_MAX + 1 do
  rule "peer hears our ack"
    live() & synchronized() & dist(rcv_nxt, peer_una) >= step
    & dist(rcv_nxt, peer_una) < HALF & dist(peer_end, peer_una) >= step
  ==>
  begin
    peer_una := add(peer_una, step);
    finish();
  end;
end;

ruleset step: 1..TX_FLIGHT do
  rule "peer receives our data"
    live() & dist(tx_nxt, peer_ack) >= step & dist(tx_nxt, peer_ack) < HALF
  ==>
  begin
    peer_ack := add(peer_ack, step);
    finish();
  end;
end;

rule "peer window changes"
  live() & PEER_WND_MAX > 0
==>
begin
  peer_wnd := PEER_WND_MAX - peer_wnd;
  finish();
end;

-- network
ruleset i: slot_t do
  rule "network loses"
    live() & !isundefined(net[i].seq)
  ==>
  begin
    undefine net[i];
    finish();
  end;

  ruleset keep: boolean do
    rule "engine takes segment"
      live() & !isundefined(net[i].seq)
    ==>
    var
      s: segment;
    begin
      s := net[i];
      if !keep then
        undefine net[i];
      end;
      receive(s);
      finish();
    end;
  end;
end;

-- transmit side and firmware
ruleset fin: boolean do
  rule "transmit side sends"
    live() & !tx_fin & (state = ESTABLISHED | state = CLOSE_WAIT)
    & dist(tx_nxt, snd_una) < TX_FLIGHT
  ==>
  begin
    tx_nxt := add(tx_nxt, 1);
    tx_fin := fin;
    finish();
  end;
end;

rule "firmware posts snd_nxt"
  live() & isundefined(pending.kind) & tx_nxt != snd_nxt
==>
begin
  pending.kind := SND_NXT;
  pending.value := tx_nxt;
  pending.fin := tx_fin;
  finish();
end;

rule "firmware posts rcv_wnd"
  live() & synchronized() & isundefined(pending.kind) & rcv_wnd < WND_MAX
==>
begin
  pending.kind := RCV_WND;
  pending.value := 1;
  pending.fin := false;
  finish();
end;

rule "engine takes field update"
  live() & !isundefined(pending.kind)
==>
var
  u: field_update;
begin
  u := pending;
  undefine pending;
  apply_update(u);
  finish();
end;

-- old segments leave the network before the sequence numbers wrap onto them
assume "segments age out"
  forall i: slot_t do
    isundefined(net[i].seq)
    | (dist(peer_total(), net[i].seq) <= AGE_MAX
       & (!net[i].ackf | dist(tx_nxt, net[i].ack) <= AGE_MAX))
  endforall;

invariant "snd_una never passes snd_nxt"
  live() -> dist(snd_nxt, snd_una) <= TX_FLIGHT;

invariant "snd_nxt never passes what was sent"
  live() -> dist(tx_nxt, snd_nxt) <= TX_FLIGHT;

invariant "rcv_nxt stays within the data the peer sent"
  live() & synchronized() -> dist(peer_total(), rcv_nxt) < HALF;

invariant "an honest peer never closes the connection"
  !peer_resets -> !abnormal;

liveness "the connection can always close"
  peer_resets | state = CLOSED | state = TIME_WAIT;

cover "fin-wait-2" state = FIN_WAIT_2;
cover "closing" state = CLOSING;
cover "last-ack" state = LAST_ACK;
cover "time-wait" state = TIME_WAIT;
cover "closed by the peer" state = CLOSED & abnormal;
cover "zero window" live() & synchronized() & rcv_wnd = 0;
cover "ack of data not yet in snd_nxt"
  live() & exists i: slot_t do
    !isundefined(net[i].seq) & net[i].ackf & before(snd_nxt, net[i].ack)
  endexists;
