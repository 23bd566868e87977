const
  ENTRIES: 2;
  RATES: 2;
  DEPTH: 6;
  MERGE_STAGE: 4;
  STEAL_WAIT: 2;
  STEAL_GAP: 4;
  PERIOD: 4;
  WAIT_LIMIT: 2 * STEAL_GAP + 1;

  -- design switches
  DIRTY_AT_CAPTURE: 1;
  STEAL_BY_AGE: 1;
  MERGE_WHILE_OFFERED: 0;

type
  entry_t: 0..ENTRIES-1;
  rate_t: 0..RATES-1;
  stage_t: 1..DEPTH;
  wait_t: 0..WAIT_LIMIT;
  tag_kind_t: enum { EMPTY, MERGED, LANE_OP, RING_READ };
  flight_t: enum { IDLE, BY_OPERATION, BY_MERGE };

  -- plain dequeues leave no tag, because their report asks nothing of anyone
  tag_t: record
    kind: tag_kind_t;
    entry: entry_t;
  end;

  port_t: record
    valid: boolean;
    entry: entry_t;
    rate: rate_t;
    wait: wait_t;
  end;

var
  stage: array [stage_t] of tag_t;
  lane_port: port_t;
  ring_port: port_t;
  since_steal: 0..STEAL_GAP;
  until_rebalance: 0..PERIOD-1;
  rebalance_next: 0..ENTRIES;

  -- lane tables
  pending: array [entry_t] of boolean;
  first_pending: entry_t;
  target: array [entry_t] of rate_t;
  dirty: array [entry_t] of boolean;
  captured: array [entry_t] of boolean;
  in_flight: array [entry_t] of flight_t;

  -- ring station, one request held at a time
  ring_busy: boolean;

  -- the bucket word in D1 order, and a checker bit that is set when a
  -- debit enters D1 after the last capture
  rate: array [entry_t] of rate_t;
  debited: array [entry_t] of boolean;

procedure capture(e: entry_t);
begin
  debited[e] := false;
  if DIRTY_AT_CAPTURE = 1 then
    dirty[e] := false;
  endif;
end;

procedure post(e: entry_t);
begin
  if !pending[e] then
    pending[e] := true;
    if !pending[(e + 1) % ENTRIES] then
      first_pending := e;
    endif;
  endif;
end;

procedure unpost(e: entry_t);
begin
  pending[e] := false;
  first_pending := (e + 1) % ENTRIES;
end;

function may_merge(e: entry_t): boolean;
begin
  if !pending[e] | in_flight[e] != IDLE then
    return false;
  endif;
  if MERGE_WHILE_OFFERED = 0 & lane_port.valid then
    return lane_port.entry != e;
  endif;
  return true;
end;

-- a steal makes D0 issue no dequeue for one cycle
function steal_now(): boolean;
begin
  if since_steal < STEAL_GAP then
    return false;
  endif;
  if lane_port.valid then
    if lane_port.wait >= STEAL_WAIT then return true; endif;
  endif;
  if ring_port.valid then
    if ring_port.wait >= STEAL_WAIT then return true; endif;
  endif;
  return false;
end;

-- D6: the report goes to the owner of the operation
procedure report(tag: tag_t);
begin
  switch tag.kind
  case LANE_OP:
    assert in_flight[tag.entry] = BY_OPERATION "report of a lane operation that the lane does not hold";
    in_flight[tag.entry] := IDLE;
    captured[tag.entry] := true;
  case MERGED:
    assert in_flight[tag.entry] = BY_MERGE "report of a merged dequeue that the lane does not hold";
    in_flight[tag.entry] := IDLE;
    captured[tag.entry] := true;
  case RING_READ:
    assert ring_busy "report of a read that the station does not hold";
    ring_busy := false;
  else
  endswitch;
end;

procedure issue_lane(var tag: tag_t);
var
  e: entry_t;
begin
  e := lane_port.entry;
  assert in_flight[e] = IDLE "second lane operation in flight on one entry";
  in_flight[e] := BY_OPERATION;
  rate[e] := lane_port.rate;
  capture(e);
  tag.kind := LANE_OP;
  tag.entry := e;
  undefine lane_port;
  lane_port.valid := false;
end;

procedure issue_ring(var tag: tag_t);
begin
  tag.kind := RING_READ;
  tag.entry := ring_port.entry;
  undefine ring_port;
  ring_port.valid := false;
end;

procedure wait_one(var port: port_t);
begin
  if port.valid then
    assert port.wait < WAIT_LIMIT "a maintenance operation waits longer than the steal rule allows";
    port.wait := port.wait + 1;
  endif;
end;

procedure initialize();
begin
  for s: stage_t do
    undefine stage[s];
    stage[s].kind := EMPTY;
  endfor;
  undefine lane_port;
  lane_port.valid := false;
  undefine ring_port;
  ring_port.valid := false;
  since_steal := STEAL_GAP;
  until_rebalance := PERIOD - 1;
  rebalance_next := ENTRIES;
  first_pending := 0;
  ring_busy := false;
  for e: entry_t do
    pending[e] := false;
    target[e] := 0;
    dirty[e] := false;
    captured[e] := false;
    in_flight[e] := IDLE;
    rate[e] := 0;
    debited[e] := false;
  endfor;
end;

startstate "initialized"
begin
  initialize();
end;

-- one core cycle: dequeue is the tenant offered (ENTRIES for none) and
-- merge tells whether the lane can supply the rates in time
ruleset dequeue: 0..ENTRIES; merge: boolean do
  rule "cycle"
    rebalance_next = ENTRIES
    & (!merge | (dequeue < ENTRIES & may_merge(dequeue)))
    & (!steal_now() | (dequeue = ENTRIES & !merge))
  ==>
  var
    steal: boolean;
    tag: tag_t;
    e: entry_t;
    lane_wins: boolean;
  begin
    -- D6
    report(stage[DEPTH]);

    -- D4: the lane supplies the rates of a merged dequeue
    if stage[MERGE_STAGE].kind = MERGED then
      assert in_flight[stage[MERGE_STAGE].entry] = BY_MERGE "merge rates for a dequeue that the lane does not hold";
    endif;

    -- D1: steal, dequeue or free slot
    undefine tag;
    tag.kind := EMPTY;
    steal := steal_now();
    if steal then
      since_steal := 0;
      if lane_port.valid & ring_port.valid then
        lane_wins := STEAL_BY_AGE = 0 | lane_port.wait >= ring_port.wait;
      else
        lane_wins := lane_port.valid;
      endif;
      if lane_wins then
        issue_lane(tag);
      else
        issue_ring(tag);
      endif;
    elsif dequeue < ENTRIES then
      e := dequeue;
      dirty[e] := true;
      debited[e] := true;
      if merge then
        unpost(e);
        in_flight[e] := BY_MERGE;
        rate[e] := target[e];
        capture(e);
        tag.kind := MERGED;
        tag.entry := e;
      endif;
    elsif lane_port.valid then
      issue_lane(tag);
    elsif ring_port.valid then
      issue_ring(tag);
    endif;

    if since_steal < STEAL_GAP & !steal then
      since_steal := since_steal + 1;
    endif;
    wait_one(lane_port);
    wait_one(ring_port);

    for s := DEPTH to 2 by -1 do
      stage[s] := stage[s - 1];
    endfor;
    stage[1] := tag;

    -- the lane offers its oldest pending tenant
    if !lane_port.valid then
      for k: 0..ENTRIES-1 do
        e := (first_pending + k) % ENTRIES;
        if !lane_port.valid & pending[e] & in_flight[e] = IDLE then
          lane_port.valid := true;
          lane_port.entry := e;
          lane_port.rate := target[e];
          lane_port.wait := 0;
          unpost(e);
        endif;
      endfor;
    endif;

    if until_rebalance = 0 then
      until_rebalance := PERIOD - 1;
      rebalance_next := 0;
    else
      until_rebalance := until_rebalance - 1;
    endif;
  end;
endruleset;

-- a ring bucket read arrives at the station
ruleset e: entry_t do
  rule "ring read" !ring_busy ==>
  begin
    ring_busy := true;
    ring_port.valid := true;
    ring_port.entry := e;
    ring_port.wait := 0;
  end;
endruleset;

-- estimator update and posting of one tenant, where choice RATES keeps the
-- rates
ruleset choice: 0..RATES do
  rule "rebalance" rebalance_next < ENTRIES ==>
  var
    e: entry_t;
  begin
    e := rebalance_next;
    if captured[e] then
      captured[e] := false;
      if DIRTY_AT_CAPTURE = 0 then
        dirty[e] := false;
      endif;
    endif;
    if choice < RATES & choice != target[e] then
      target[e] := choice;
      post(e);
    elsif dirty[e] then
      post(e);
    endif;
    rebalance_next := rebalance_next + 1;
  end;
endruleset;

ruleset e: entry_t do
  invariant "a tenant debited since its last capture is dirty"
    !debited[e] | dirty[e];

  invariant "a completed rewrite has loaded the latest rates"
    pending[e] | (lane_port.valid & lane_port.entry = e) | rate[e] = target[e];

  liveness "a pending rewrite completes"
    !pending[e] & !(lane_port.valid & lane_port.entry = e) & in_flight[e] = IDLE;
endruleset;

liveness "a ring read completes" !ring_busy;
