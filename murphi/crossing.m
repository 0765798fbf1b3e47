-- 850 MHz against 125 MHz puts 6 or 7 core edges between two ring edges, a
-- reset input held for 24 ns spans 3 ring edges of which the first may be
-- missed, a packet takes 2 ring edges from its header to its trailer, and a
-- scrub of 16 core edges stands for 256. The top's node has no scrub, so its
-- core end settles for CORE_SETTLE edges instead.
const
  CORE_MIN: 6;
  CORE_MAX: 7;
  MIN_PULSE: 3;
  COLLECT: 2;
  SCRUB: 16;
  RING_SETTLE: 2;
  CORE_SETTLE: 2;
  SCRUB_HOLDS_CROSSING: true;

type
  pulse_t: 0..MIN_PULSE;

  synchronizer: record
    first: boolean;
    second: boolean;
    sampled: boolean;
  end;

var
  -- reset inputs
  ring_reset_in: boolean;
  ring_pulse: pulse_t;
  core_reset_in: boolean;
  core_pulse: pulse_t;
  more_resets: boolean;
  core_edges: 0..CORE_MAX;
  top_node: boolean;

  -- ring end
  ring_reset: synchronizer;
  core_reset_seen: synchronizer;
  core_ready_seen: synchronizer;
  request_reference_seen: synchronizer;
  return_toggle_seen: synchronizer;
  request_toggle: boolean;
  return_reference: boolean;
  awaiting_return: boolean;
  ring_settle: 0..RING_SETTLE;
  collect: 0..COLLECT;

  -- core end
  core_reset: synchronizer;
  ring_reset_seen: synchronizer;
  request_toggle_seen: synchronizer;
  return_reference_seen: synchronizer;
  request_reference: boolean;
  return_toggle: boolean;
  core_ready: boolean;
  scrub: 0..SCRUB;
  core_settle: 0..CORE_SETTLE;
  req_done: boolean;

  -- owed: the latest request was answered done and is neither carried out
  -- nor lost. answered: the core took the request that the ring end awaits.
  owed: boolean;
  answered: boolean;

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

function ring_held(): boolean;
begin
  return ring_reset.second | core_reset_seen.second | ring_settle > 0;
end;

function ring_busy(): boolean;
begin
  return request_toggle != request_reference_seen.second | awaiting_return;
end;

function may_launch(): boolean;
begin
  return !ring_held() & !ring_busy() & collect = 0
         & core_ready_seen.second & !core_reset_seen.second;
end;

function core_held(): boolean;
begin
  return core_reset.second | ring_reset_seen.second | core_settle > 0
         | (SCRUB_HOLDS_CROSSING & !core_ready);
end;

function req_valid(): boolean;
begin
  return !core_held()
         & request_toggle_seen.second != request_reference
         & return_toggle = return_reference_seen.second;
end;

ruleset top: boolean do
  startstate "power on"
  begin
    top_node := top;
    ring_reset_in := true;
    core_reset_in := true;
    ring_pulse := 0;
    core_pulse := 0;
    more_resets := true;
    core_edges := 0;

    settle(ring_reset, true);
    settle(core_reset_seen, true);
    settle(core_ready_seen, false);
    settle(request_reference_seen, false);
    settle(return_toggle_seen, false);
    request_toggle := false;
    return_reference := false;
    awaiting_return := false;
    ring_settle := RING_SETTLE;
    collect := COLLECT;

    settle(core_reset, true);
    settle(ring_reset_seen, true);
    settle(request_toggle_seen, false);
    settle(return_reference_seen, false);
    request_reference := false;
    return_toggle := false;
    core_ready := false;
    scrub := top ? 0 : SCRUB;
    core_settle := top ? CORE_SETTLE : 0;
    req_done := false;

    owed := false;
    answered := false;
  end;
end;

ruleset late_reset: boolean; late_core_reset: boolean; late_core_ready: boolean;
        late_reference: boolean; late_return: boolean; launch: boolean do
  rule "ring edge"
    core_edges >= CORE_MIN
    & late_ok(ring_reset, ring_reset_in, late_reset)
    & late_ok(core_reset_seen, core_reset.second, late_core_reset)
    & late_ok(core_ready_seen, core_ready, late_core_ready)
    & late_ok(request_reference_seen, request_reference, late_reference)
    & late_ok(return_toggle_seen, return_toggle, late_return)
    & (launch -> may_launch())
  ==>
  var
    held: boolean;
    busy: boolean;
    both_reset: boolean;
    any_reset: boolean;
    return_pending: boolean;
  begin
    held := ring_held();
    busy := ring_busy();
    both_reset := ring_reset.second & core_reset_seen.second;
    any_reset := ring_reset.second | core_reset_seen.second;
    return_pending := !held & return_toggle_seen.second != return_reference;

    if return_pending & awaiting_return then
      assert answered "done without the core taking the request";
      cover "request answered" true;
    end;

    -- a held source end keeps its toggle. One that followed the far toggle
    -- too would pass an edge back and forth for as long as both were held.
    if both_reset then
      request_toggle := false;
    elsif launch then
      request_toggle := !request_toggle;
      owed := true;
      answered := false;
    end;

    -- return crossing, destination end
    if both_reset then
      return_reference := false;
    elsif held | return_pending then
      return_reference := return_toggle_seen.second;
    end;

    -- ring node
    if any_reset then
      awaiting_return := false;
    elsif launch then
      awaiting_return := true;
    elsif return_pending then
      awaiting_return := false;
    end;

    if !awaiting_return then
      answered := false;
    end;

    if any_reset then
      ring_settle := RING_SETTLE;
    elsif ring_settle > 0 then
      ring_settle := ring_settle - 1;
    end;

    if ring_reset.second | launch | busy then
      collect := COLLECT;
    elsif collect > 0 then
      collect := collect - 1;
    end;

    sample(ring_reset, ring_reset_in, late_reset);
    sample(core_reset_seen, core_reset.second, late_core_reset);
    sample(core_ready_seen, core_ready, late_core_ready);
    sample(request_reference_seen, request_reference, late_reference);
    sample(return_toggle_seen, return_toggle, late_return);

    if ring_reset_in & ring_pulse < MIN_PULSE then
      ring_pulse := ring_pulse + 1;
    end;
    if core_reset_in & core_pulse < MIN_PULSE then
      core_pulse := core_pulse + 1;
    end;
    core_edges := 0;
  end;
end;

ruleset late_reset: boolean; late_ring_reset: boolean; late_request: boolean;
        late_reference: boolean; act: boolean do
  rule "core edge"
    core_edges < CORE_MAX
    & late_ok(core_reset, core_reset_in, late_reset)
    & late_ok(ring_reset_seen, ring_reset.second, late_ring_reset)
    & late_ok(request_toggle_seen, request_toggle, late_request)
    & late_ok(return_reference_seen, return_reference, late_reference)
    & (act -> req_valid() & !req_done & core_ready)
  ==>
  var
    held: boolean;
    both_reset: boolean;
    take: boolean;
  begin
    held := core_held();
    both_reset := core_reset.second & ring_reset_seen.second;
    take := req_done & req_valid();

    -- a request that meets a held engine core end is lost. The top's end is
    -- held only through the reset, so a request sent as it began may still be
    -- carried out after it, once, on registers that are read-only there.
    if act then
      assert owed "request carried out that was not sent";
      owed := false;
    end;
    if held & !top_node then
      owed := false;
    end;

    -- request crossing, destination end
    if both_reset then
      request_reference := false;
    elsif held | take then
      request_reference := request_toggle_seen.second;
    end;

    -- return crossing, source end
    if both_reset then
      return_toggle := false;
    elsif take then
      return_toggle := !return_toggle;
      answered := awaiting_return;
    end;

    req_done := act;

    if top_node & (core_reset.second | ring_reset_seen.second) then
      core_settle := CORE_SETTLE;
    elsif core_settle > 0 then
      core_settle := core_settle - 1;
    end;

    -- scrub
    if core_reset.second then
      core_ready := false;
      scrub := top_node ? 0 : SCRUB;
    elsif !core_ready then
      if scrub = 0 then
        core_ready := true;
      else
        scrub := scrub - 1;
      end;
    end;

    sample(core_reset, core_reset_in, late_reset);
    sample(ring_reset_seen, ring_reset.second, late_ring_reset);
    sample(request_toggle_seen, request_toggle, late_request);
    sample(return_reference_seen, return_reference, late_reference);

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
  more_resets | !ring_busy();

cover "request carried out" req_done;
