-- connections 0 and 1 share bank 0 and connection 2 uses bank 1, a scrub of 2
-- cycles stands for 256, and a gap of 8 cycles between ring requests stands for
-- the 27 core cycles of a field update packet
const
  CONNECTIONS: 3;
  BANKS: 2;
  WORDS: 2;
  SPACING: 4;
  FORBIDDEN: 5;
  LAST_STAGE: 6;
  SCRUB_CYCLES: 2;
  RING_GAP: 8;
  VERSIONS: 4;
  WAIT_LIMIT: 13;
  FORWARDING: true;

type
  conn_t: 0..CONNECTIONS-1;
  bank_t: 0..BANKS-1;
  version: 0..VERSIONS-1;
  age_t: 1..LAST_STAGE;
  port_t: 0..1;
  wait_t: 0..WAIT_LIMIT+1;

  ring_kind: enum { INSTALL, CCB_READ, FIELD_UPDATE };

  operation: record
    conn: conn_t;
    want: version;
    data: version;
    matched: boolean;
  end;

  ring_request: record
    kind: ring_kind;
    conn: conn_t;
    wait: wait_t;
  end;

  forward_register: record
    conn: conn_t;
    data: version;
  end;

  port_head: record
    conn: conn_t;
    wait: wait_t;
  end;

var
  -- versions are kept relative to the version that the next operation of a
  -- connection must read, which is therefore always 0
  bank: array [conn_t] of version;
  pipe: array [age_t] of operation;
  updated: forward_register;
  since: 0..LAST_STAGE;
  scrub: 0..SCRUB_CYCLES;
  turn: port_t;
  port: array [port_t] of port_head;
  ring: ring_request;
  gap: 0..RING_GAP;

function bank_of(c: conn_t): bank_t;
begin
  return c = 2 ? 1 : 0;
end;

function word_of(c: conn_t): 0..WORDS-1;
begin
  return c = 1 ? 1 : 0;
end;

function busy(a: age_t): boolean;
begin
  return !isundefined(pipe[a].conn);
end;

function in_flight(c: conn_t): boolean;
begin
  return exists a: age_t do busy(a) & pipe[a].conn = c endexists;
end;

function held(c: conn_t): boolean;
begin
  return !isundefined(ring.kind) & ring.kind != FIELD_UPDATE & ring.conn = c;
end;

function may_admit(): boolean;
begin
  return scrub = 0 & since >= SPACING & since != FORBIDDEN;
end;

function bank_used(b: bank_t): boolean;
begin
  return (busy(1) & bank_of(pipe[1].conn) = b)
         | (busy(LAST_STAGE) & bank_of(pipe[LAST_STAGE].conn) = b)
         | scrub > 0;
end;

function older(v: version): version;
begin
  return (v + VERSIONS - 1) % VERSIONS;
end;

-- the next operation of c must read a version one higher
procedure bump(c: conn_t);
begin
  if !isundefined(bank[c]) then
    bank[c] := older(bank[c]);
  end;
  for a: age_t do
    if busy(a) then
      if pipe[a].conn = c then
        pipe[a].want := older(pipe[a].want);
        if !isundefined(pipe[a].data) then
          pipe[a].data := older(pipe[a].data);
        end;
      end;
    end;
  end;
  if !isundefined(updated.conn) then
    if updated.conn = c then
      updated.data := older(updated.data);
    end;
  end;
end;

procedure reset();
begin
  undefine bank;
  undefine pipe;
  undefine updated;
  undefine port;
  undefine ring;
  since := LAST_STAGE;
  scrub := SCRUB_CYCLES;
  turn := 0;
  gap := 0;
end;

startstate "reset"
begin
  reset();
end;

function tick(w: wait_t): wait_t;
begin
  return w = WAIT_LIMIT + 1 ? w : w + 1;
end;

ruleset arrival0: 0..CONNECTIONS; arrival1: 0..CONNECTIONS;
        request: 0..3 * CONNECTIONS; core_reset: boolean do
  rule "cycle"
    (!isundefined(port[0].conn) -> arrival0 = CONNECTIONS)
    & (!isundefined(port[1].conn) -> arrival1 = CONNECTIONS)
    & (request > 0 -> isundefined(ring.kind) & gap = 0 & scrub = 0)
    & (core_reset -> arrival0 = CONNECTIONS & arrival1 = CONNECTIONS & request = 0)
  ==>
  var
    accesses: array [bank_t] of 0..4;
    c: conn_t;
    chosen: conn_t;
    admitted: boolean;
    from_ring: boolean;
    from_port: port_t;
    value: version;
    done: boolean;
  begin
    if core_reset then
      reset();
      return;
    end;

    for b: bank_t do
      accesses[b] := 0;
    end;

    -- scrub
    if scrub > 0 then
      for k: conn_t do
        if word_of(k) = SCRUB_CYCLES - scrub then
          bank[k] := 0;
        end;
      end;
      for b: bank_t do
        accesses[b] := accesses[b] + 1;
      end;
    end;

    -- s1 read
    if busy(1) then
      c := pipe[1].conn;
      accesses[bank_of(c)] := accesses[bank_of(c)] + 1;
      pipe[1].data := bank[c];
    end;

    -- s2 match against the operation admitted 4 cycles earlier
    if busy(2) then
      pipe[2].matched := FORWARDING & busy(LAST_STAGE)
                         & pipe[LAST_STAGE].conn = pipe[2].conn;
    end;

    -- s3 forwarding mux
    if busy(3) then
      if pipe[3].matched then
        assert updated.conn = pipe[3].conn "forwarded from another connection";
        pipe[3].data := updated.data;
      end;
      assert pipe[3].data = pipe[3].want "stale or lost update";
    end;

    -- s4 updated ccb register
    if busy(4) then
      pipe[4].data := (pipe[4].data + 1) % VERSIONS;
      updated.conn := pipe[4].conn;
      updated.data := pipe[4].data;
    end;

    -- s6 write-back
    if busy(LAST_STAGE) then
      c := pipe[LAST_STAGE].conn;
      accesses[bank_of(c)] := accesses[bank_of(c)] + 1;
      bank[c] := pipe[LAST_STAGE].data;
    end;

    -- install or ccb read in a free bank cycle
    done := false;
    if !isundefined(ring.kind) then
      if ring.kind != FIELD_UPDATE & scrub = 0 then
        c := ring.conn;
        if !in_flight(c) & !bank_used(bank_of(c)) then
          accesses[bank_of(c)] := accesses[bank_of(c)] + 1;
          assert bank[c] = 0 "install or read overlaps a pending write-back";
          if ring.kind = INSTALL then
            bump(c);
            bank[c] := 0;
          end;
          done := true;
        end;
      end;
    end;

    for b: bank_t do
      assert accesses[b] <= 1 "two accesses to one bank port in a cycle";
    end;

    -- admission, field update first and then the ports in turn
    admitted := false;
    from_ring := false;
    if may_admit() then
      if !isundefined(ring.kind) then
        if ring.kind = FIELD_UPDATE then
          chosen := ring.conn;
          admitted := true;
          from_ring := true;
        end;
      end;
      for k: 0..1 do
        if !admitted then
          from_port := (turn + k) % 2;
          if !isundefined(port[from_port].conn) then
            if !held(port[from_port].conn) then
              chosen := port[from_port].conn;
              admitted := true;
            end;
          end;
        end;
      end;
    end;

    -- shift
    for a := LAST_STAGE to 2 by -1 do
      pipe[a] := pipe[a - 1];
    end;
    undefine pipe[1];
    if admitted then
      pipe[1].conn := chosen;
      pipe[1].want := 0;
      bump(chosen);
      since := 1;
      if from_ring then
        done := true;
      else
        undefine port[from_port];
        turn := 1 - from_port;
      end;
    elsif since < LAST_STAGE then
      since := since + 1;
    end;

    -- ring side
    if done then
      undefine ring;
      gap := RING_GAP;
    elsif !isundefined(ring.kind) then
      ring.wait := tick(ring.wait);
    elsif gap > 0 then
      gap := gap - 1;
    end;
    if request > 0 then
      if request <= CONNECTIONS then
        ring.kind := INSTALL;
      elsif request <= 2 * CONNECTIONS then
        ring.kind := CCB_READ;
      else
        ring.kind := FIELD_UPDATE;
      end;
      ring.conn := (request - 1) % CONNECTIONS;
      ring.wait := 0;
    end;

    -- ports
    for p: port_t do
      if !isundefined(port[p].conn) then
        port[p].wait := tick(port[p].wait);
      end;
    end;
    if arrival0 < CONNECTIONS then
      port[0].conn := arrival0;
      port[0].wait := 0;
    end;
    if arrival1 < CONNECTIONS then
      port[1].conn := arrival1;
      port[1].wait := 0;
    end;

    if scrub > 0 then
      scrub := scrub - 1;
    end;
  end;
end;

invariant "no descriptor waits without bound"
  forall p: port_t do
    isundefined(port[p].conn) | port[p].wait <= WAIT_LIMIT
  endforall;

invariant "no ring request waits without bound"
  isundefined(ring.kind) | ring.wait <= WAIT_LIMIT;

cover "forwarded" busy(3) & pipe[3].matched;
cover "install behind a segment of its connection"
  !isundefined(ring.kind) & ring.kind = INSTALL & in_flight(ring.conn);
cover "both ports held on one connection"
  forall p: port_t do
    !isundefined(port[p].conn) & held(port[p].conn)
  endforall;
