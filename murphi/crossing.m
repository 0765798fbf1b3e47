-- 850 MHz against 125 MHz puts 6 or 7 core edges between two ring edges, a
-- reset input held for 24 ns spans 3 ring edges of which the first may be
-- missed, a packet takes 3 ring words to collect, and a scrub of 16 core edges
-- stands for 256
const
  CORE_MIN: 6;
  CORE_MAX: 7;
  MIN_PULSE: 3;
  COLLECT: 3;
  SCRUB: 16;
  RING_STRETCH: 0;
  TOGGLE_FAR_RESET: true;
  SCRUB_HOLDS_CROSSING: false;

type
  pulse_t: 0..MIN_PULSE;

  synchronizer: record
    first: boolean;
    second: boolean;
    sampled: boolean;
  end;

var
  -- ring side
  ring_reset_in: boolean;
  ring_pulse: pulse_t;
  ring_own: synchronizer;
  core_status: synchronizer;
  ack_sync: synchronizer;
  ack_reference: boolean;
  request: boolean;
  busy: boolean;
  collect: 0..COLLECT;
  ring_hold: 0..RING_STRETCH;

  -- core side
  core_reset_in: boolean;
  core_pulse: pulse_t;
  core_own: synchronizer;
  ring_status: synchronizer;
  request_sync: synchronizer;
  reference: boolean;
  ack: boolean;
  working: boolean;
  scrub: 0..SCRUB;

  core_edges: 0..CORE_MAX;
  more_resets: boolean;

  -- requests in flight, cleared by the resets that drop them
  sent: boolean;
  acknowledged: boolean;
  disturbed: boolean;

-- a changed input may be caught at this edge or the next one
procedure sample(var s: synchronizer; input: boolean; late: boolean);
begin
  s.second := s.first;
  s.first := late ? s.sampled : input;
  s.sampled := input;
end;

function late_ok(s: synchronizer; input: boolean; late: boolean): boolean;
begin
  return !late | s.sampled != input;
end;

procedure settle(var s: synchronizer; value: boolean);
begin
  s.first := value;
  s.second := value;
  s.sampled := value;
end;

function core_not_ready(): boolean;
begin
  return core_own.second | scrub > 0;
end;

function ring_held(): boolean;
begin
  return ring_own.second | core_status.second | ring_hold > 0;
end;

function core_held(): boolean;
begin
  return core_own.second | ring_status.second
         | (SCRUB_HOLDS_CROSSING & scrub > 0);
end;

startstate "power on"
begin
  ring_reset_in := true;
  core_reset_in := true;
  ring_pulse := 0;
  core_pulse := 0;
  settle(ring_own, true);
  settle(core_status, true);
  settle(ack_sync, false);
  settle(core_own, true);
  settle(ring_status, true);
  settle(request_sync, false);
  ack_reference := false;
  request := false;
  busy := false;
  collect := COLLECT;
  ring_hold := RING_STRETCH;
  reference := false;
  ack := false;
  working := false;
  scrub := SCRUB;
  core_edges := 0;
  more_resets := true;
  sent := false;
  acknowledged := false;
  disturbed := false;
end;

ruleset late_own: boolean; late_status: boolean; late_ack: boolean;
        send: boolean do
  rule "ring edge"
    core_edges >= CORE_MIN
    & late_ok(ring_own, ring_reset_in, late_own)
    & late_ok(core_status, core_not_ready(), late_status)
    & late_ok(ack_sync, ack, late_ack)
    & (send -> !ring_held() & !busy & collect = 0)
  ==>
  var
    acked: boolean;
  begin
    acked := ack_sync.second;

    if ring_held() then
      if ring_own.second | (TOGGLE_FAR_RESET & core_status.second) then
        request := false;
      end;
      busy := false;
      collect := COLLECT;
      ack_reference := acked;
      sent := false;
      acknowledged := false;
      disturbed := false;
    else
      if busy & acked != ack_reference then
        assert acknowledged | disturbed "done without the core taking the request";
        ack_reference := acked;
        busy := false;
        acknowledged := false;
        disturbed := false;
        collect := COLLECT;
      elsif send then
        request := !request;
        busy := true;
        sent := true;
      end;
      if collect > 0 & !busy then
        collect := collect - 1;
      end;
    end;

    if ring_own.second | core_status.second then
      ring_hold := RING_STRETCH;
    elsif ring_hold > 0 then
      ring_hold := ring_hold - 1;
    end;

    sample(ring_own, ring_reset_in, late_own);
    sample(core_status, core_not_ready(), late_status);
    sample(ack_sync, ack, late_ack);

    if ring_reset_in & ring_pulse < MIN_PULSE then
      ring_pulse := ring_pulse + 1;
    end;
    if core_reset_in & core_pulse < MIN_PULSE then
      core_pulse := core_pulse + 1;
    end;
    core_edges := 0;
  end;
end;

ruleset late_own: boolean; late_status: boolean; late_request: boolean;
        finish: boolean do
  rule "core edge"
    core_edges < CORE_MAX
    & late_ok(core_own, core_reset_in, late_own)
    & late_ok(ring_status, ring_own.second, late_status)
    & late_ok(request_sync, request, late_request)
    & (finish -> !core_held() & working & scrub = 0)
  ==>
  var
    seen: boolean;
  begin
    seen := request_sync.second;

    if core_held() then
      if core_own.second | (TOGGLE_FAR_RESET & ring_status.second) then
        ack := false;
      end;
      working := false;
      reference := seen;
      if busy then
        disturbed := true;
      end;
    elsif finish then
      ack := !ack;
      working := false;
      acknowledged := true;
    elsif !working & seen != reference then
      assert sent "request seen that was not sent";
      reference := seen;
      sent := false;
      working := true;
    end;

    if core_own.second then
      scrub := SCRUB;
    elsif scrub > 0 then
      scrub := scrub - 1;
    end;

    sample(core_own, core_reset_in, late_own);
    sample(ring_status, ring_own.second, late_status);
    sample(request_sync, request, late_request);

    core_edges := core_edges + 1;
  end;
end;

rule "ring reset asserted"
  more_resets & !ring_reset_in
==>
begin
  ring_reset_in := true;
  ring_pulse := 0;
end;

rule "ring reset released"
  ring_reset_in & ring_pulse = MIN_PULSE
==>
begin
  ring_reset_in := false;
end;

rule "core reset asserted"
  more_resets & !core_reset_in
==>
begin
  core_reset_in := true;
  core_pulse := 0;
end;

rule "core reset released"
  core_reset_in & core_pulse = MIN_PULSE
==>
begin
  core_reset_in := false;
end;

rule "resets end"
  more_resets & !ring_reset_in & !core_reset_in
==>
begin
  more_resets := false;
end;

liveness "every request is answered"
  more_resets | !busy;

cover "request taken" working;
cover "request answered" !busy & !ring_held() & collect = COLLECT - 1;
