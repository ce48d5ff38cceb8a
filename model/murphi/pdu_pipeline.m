const
  WRITE_AGE: 8;
  LOSS_LIMIT: 4;
  WINDOW_EDGES: 7;
  CREDITS: 2;
  FILLS_IN_FLIGHT: 2;
  REISSUE_EDGES: 5;

type
  -- one step is one edge of clk. FILL and EVICT are requests of index 0, the
  -- index that the core fetches, and FILL_OTHER a fill of index 1, whose data
  -- is not followed. OPEN is an edge without an index 0 request until age 6,
  -- where it turns into FILL_OTHER or NONE, because no earlier stage tells
  -- the two apart.
  owner_kind: enum { NONE, OPEN, FILL_OTHER, FILL, EVICT };

  -- data is one bit: at most one fill at a time carries the marked line, and
  -- an eviction records whether it must spill it
  acceptance: record
    kind: owner_kind;
    marked: boolean;
    younger: boolean;
  end;
  eviction_record: record
    valid: boolean;
    expected: boolean;
    younger: boolean;
  end;
  fill_offer: enum { NO_FILL, OFFER_FILL, OFFER_MARKED };
  fetch_action: enum { LOSS, NOT_FINAL, FROM_ARRAY, FROM_WR, FROM_WR_PREV };
  fetch_stage: enum { SLOT, LOAD, RESPOND };
  fetch_record: record
    active: boolean;
    stage: fetch_stage;
    action: fetch_action;
    expected: boolean;
    forwarding_off: boolean;
  end;
  core_state: enum { IDLE, PRESENT, WAIT, REISSUE };

var
  history: array [1..WRITE_AGE] of acceptance;
  late: array [9..10] of eviction_record;
  fifo_write: boolean;
  spilled: 0..CREDITS;
  fill_count: 0..FILLS_IN_FLIGHT;

  array_line: boolean;
  wr_line: boolean;
  wr_prev_line: boolean;
  read_pending: boolean;
  macro_out: boolean;
  rr_line: boolean;

  fill_ready: boolean;
  evict_ready: boolean;
  fetch_ready: boolean;
  losses: 0..LOSS_LIMIT - 1;
  starve_edge: boolean;
  window: 0..WINDOW_EDGES;
  kept_slot: boolean;

  evict_waiting: boolean;
  fetch: fetch_record;
  core: core_state;
  since_retry: 0..REISSUE_EDGES;
  retries: 0..LOSS_LIMIT;
  last_marked: boolean;

function is_fill(kind: owner_kind): boolean;
begin
  return kind = FILL | kind = FILL_OTHER;
end;

function decide(forwarding_off: boolean): fetch_action;
begin
  for age: 1..7 do
    if history[age].kind = FILL then
      if age <= 5 then
        return NOT_FINAL;
      elsif age = 6 then
        -- the eviction in slot Q+1 loads the read register at Q+2, the edge the forward needs
        if history[7].kind = EVICT then
          return LOSS;
        end;
        if forwarding_off then
          return NOT_FINAL;
        end;
        return FROM_WR;
      elsif forwarding_off then
        return NOT_FINAL;
      elsif is_fill(history[6].kind) then
        return FROM_WR_PREV;
      end;
      return FROM_WR;
    end;
  end;
  if history[7].kind != NONE then
    return LOSS;
  end;
  return FROM_ARRAY;
end;

function fills_in_flight(): 0..WRITE_AGE;
var
  count: 0..WRITE_AGE;
begin
  count := 0;
  for age: 1..WRITE_AGE - 1 do
    if history[age].kind = FILL then
      count := count + 1;
    end;
  end;
  return count;
end;

function evictions_in_flight(): 0..WRITE_AGE + 3;
var
  count: 0..WRITE_AGE + 3;
begin
  count := 0;
  for age: 1..WRITE_AGE do
    if history[age].kind = EVICT then
      count := count + 1;
    end;
  end;
  for age: 9..10 do
    if late[age].valid then
      count := count + 1;
    end;
  end;
  if fifo_write then
    count := count + 1;
  end;
  return count;
end;

function holds_marked(value: boolean): boolean;
begin
  return !isundefined(value) & value;
end;

function marked_alive(): boolean;
begin
  if last_marked | array_line | holds_marked(wr_line) | holds_marked(wr_prev_line) then
    return true;
  end;
  if holds_marked(macro_out) | holds_marked(rr_line) | (fetch.active & fetch.expected) then
    return true;
  end;
  for age: 1..WRITE_AGE do
    if holds_marked(history[age].marked) then
      return true;
    end;
  end;
  for age: 9..10 do
    if late[age].valid & late[age].expected then
      return true;
    end;
  end;
  return false;
end;

procedure clear_acceptance(var entry: acceptance);
begin
  entry.kind := NONE;
  undefine entry.marked;
  undefine entry.younger;
end;

procedure clear_eviction(var entry: eviction_record);
begin
  entry.valid := false;
  undefine entry.expected;
  undefine entry.younger;
end;

procedure clear_fetch();
begin
  fetch.active := false;
  undefine fetch.stage;
  undefine fetch.action;
  undefine fetch.expected;
  undefine fetch.forwarding_off;
end;

startstate "reset"
begin
  for age: 1..WRITE_AGE do
    clear_acceptance(history[age]);
  end;
  for age: 9..10 do
    clear_eviction(late[age]);
  end;
  fifo_write := false;
  spilled := 0;
  fill_count := 0;
  array_line := false;
  undefine wr_line;
  undefine wr_prev_line;
  read_pending := false;
  undefine macro_out;
  undefine rr_line;
  fill_ready := true;
  evict_ready := false;
  fetch_ready := true;
  losses := 0;
  starve_edge := false;
  window := 0;
  kept_slot := false;
  evict_waiting := false;
  clear_fetch();
  core := IDLE;
  undefine since_retry;
  undefine retries;
  last_marked := false;
end;

-- forwarding_off is the synchronized FWD_DIS that the arbiter's flop loads at this edge, and a fetch accepted at this
-- edge takes it. It may change at every edge, more often than the synchronizer allows. Nothing else reads it, so it is
-- set only at an edge that can accept a fetch, to avoid firing each edge twice.
ruleset offer: fill_offer; other_fill: boolean; evict_raise: boolean; credit_return: boolean;
        present: boolean; forwarding_off: boolean do
rule "edge"
  (!other_fill | history[5].kind = OPEN)
  & (!credit_return | spilled > 0)
  & (!evict_raise | !evict_waiting | evict_ready)
  & (present -> (core = IDLE | (core = REISSUE & since_retry >= 1)))
  & ((core = REISSUE & since_retry = REISSUE_EDGES) -> present)
  & (offer = NO_FILL | fill_count < FILLS_IN_FLIGHT)
  & (offer != OFFER_MARKED | !marked_alive())
  & (!forwarding_off | (fetch_ready & (core = PRESENT | present)))
==>
var
  fill_accepted: boolean;
  evict_accepted: boolean;
  fetch_valid: boolean;
  fetch_accepted: boolean;
  action: fetch_action;
  slot: acceptance;
  read_now: boolean;
  read_line: boolean;
  rr_next: boolean;
  rr_loads: 0..2;
  starve_next: boolean;
  entry: acceptance;
  core_before: core_state;
  open_edge: boolean;
  l2_open: boolean;
  credits_used: 0..WRITE_AGE + 3 + CREDITS;
  fifo_now: boolean;
begin
  core_before := core;
  credits_used := evictions_in_flight() + spilled - (credit_return ? 1 : 0);

  -- acceptances at this edge
  fill_accepted := offer != NO_FILL & fill_ready;
  open_edge := fill_ready & !fill_accepted;
  evict_accepted := evict_waiting & evict_ready;
  fetch_valid := core = PRESENT | present;
  fetch_accepted := fetch_valid & fetch_ready;
  if fetch_accepted then
    action := decide(forwarding_off);
  end;

  -- array slot
  slot := history[WRITE_AGE];
  read_now := false;
  if slot.kind = FILL then
    array_line := wr_line;
  elsif slot.kind = FILL_OTHER then
    assert !wr_line "fill of the other index wrote the marked line";
  elsif slot.kind = EVICT then
    read_now := true;
    read_line := array_line;
  end;
  if fetch.active & fetch.stage = SLOT & fetch.action = FROM_ARRAY then
    assert slot.kind = NONE "fetch read in a taken slot";
    read_now := true;
    read_line := array_line;
  end;

  -- read register, from the macros or forwarded
  rr_loads := 0;
  if read_pending then
    rr_next := macro_out;
    rr_loads := 1;
  end;
  if fetch.active & fetch.stage = LOAD & (fetch.action = FROM_WR | fetch.action = FROM_WR_PREV) then
    assert !fetch.forwarding_off "fetch forwarded with FWD_DIS set";
    if rr_loads = 0 then
      rr_next := fetch.action = FROM_WR ? wr_line : wr_prev_line;
    end;
    rr_loads := rr_loads + 1;
  end;
  assert rr_loads <= 1 "read register loaded by an array read and a forward on one edge";

  -- fetch response
  if fetch.active & fetch.stage = RESPOND then
    if fetch.action = LOSS | fetch.action = NOT_FINAL then
      -- the bound counts the retries that the core sees, not the arbiter's counter
      assert retries < LOSS_LIMIT "fetch retried past the starvation limit";
      retries := retries + 1;
      core := REISSUE;
      since_retry := 0;
    else
      assert rr_line = fetch.expected "fetch served a line other than the youngest fill before it";
      core := IDLE;
      undefine retries;
    end;
    clear_fetch();
  end;

  -- eviction pack stage 1, then the FIFO write
  if late[10].valid then
    assert !(rr_line & late[10].younger) "eviction spilled a younger line";
    assert rr_line = late[10].expected "eviction spilled a line other than the last fill before it";
  end;
  fifo_now := fifo_write;
  fifo_write := late[10].valid;
  late[10] := late[9];
  clear_eviction(late[9]);
  if slot.kind = EVICT then
    late[9].valid := true;
    late[9].expected := slot.marked;
    late[9].younger := slot.younger;
  end;
  if fill_accepted & offer = OFFER_MARKED then
    for age: 1..WRITE_AGE do
      if history[age].kind = EVICT then
        history[age].younger := true;
      end;
    end;
    for age: 9..10 do
      if late[age].valid then
        late[age].younger := true;
      end;
    end;
  end;

  -- credits, where the line that leaves the spill FIFO at this edge already counts as free
  if fifo_now then
    assert spilled < CREDITS "spill FIFO written while full";
  end;
  spilled := spilled + (fifo_now ? 1 : 0) - (credit_return ? 1 : 0);
  if evict_accepted then
    assert credits_used < CREDITS "eviction accepted without a credit";
  end;

  -- write register
  if is_fill(history[7].kind) then
    if isundefined(wr_line) then
      undefine wr_prev_line;
    else
      wr_prev_line := wr_line;
    end;
    if history[7].kind = FILL then
      wr_line := history[7].marked;
    else
      wr_line := false;
    end;
  end;

  -- fetch pipeline, starvation counter and core
  starve_next := false;
  if fetch.active then
    if fetch.stage = SLOT then
      fetch.stage := LOAD;
    else
      fetch.stage := RESPOND;
      undefine fetch.forwarding_off;
    end;
  end;
  if fetch_accepted then
    fetch.active := true;
    fetch.stage := SLOT;
    fetch.action := action;
    fetch.expected := last_marked;
    fetch.forwarding_off := forwarding_off;
    core := WAIT;
    undefine since_retry;

    if isundefined(retries) then
      retries := 0;
    end;

    -- kept slot
    if kept_slot then
      assert action = FROM_ARRAY "fetch after a starvation window missed the kept slot";
      kept_slot := false;
    end;

    -- starvation counter, which every retry advances
    if action = LOSS | action = NOT_FINAL then
      if losses = LOSS_LIMIT - 1 then
        losses := 0;
        starve_next := true;
      else
        losses := losses + 1;
      end;
    else
      losses := 0;
    end;
  elsif fetch_valid then
    if core != PRESENT then
      core := PRESENT;
      undefine since_retry;
    end;
  elsif core_before = REISSUE then
    since_retry := since_retry + 1;
  end;

  -- ready registers for the next edge
  if starve_edge then
    evict_ready := false;
    fill_ready := false;
    fetch_ready := false;
    window := WINDOW_EDGES - 1;
    kept_slot := true;
  else
    l2_open := window = 0;
    evict_ready := l2_open & evict_waiting & !evict_accepted & credits_used < CREDITS;
    fill_ready := l2_open & !evict_ready;
    fetch_ready := window = 0;
    if window > 0 then
      window := window - 1;
    end;
  end;
  starve_edge := starve_next;

  -- acceptance history
  for age := WRITE_AGE to 2 by -1 do
    history[age] := history[age - 1];
  end;
  if history[6].kind = OPEN then
    history[6].kind := other_fill ? FILL_OTHER : NONE;
  end;
  clear_acceptance(entry);
  if fill_accepted then
    entry.kind := FILL;
    entry.marked := offer = OFFER_MARKED;
    last_marked := offer = OFFER_MARKED;
  elsif evict_accepted then
    entry.kind := EVICT;
    entry.marked := last_marked;
    entry.younger := false;
  elsif open_edge then
    entry.kind := OPEN;
  end;
  history[1] := entry;
  fill_count := fills_in_flight();

  -- eviction request, held until accepted
  if evict_accepted then
    evict_waiting := false;
  end;
  if evict_raise then
    evict_waiting := true;
  end;

  -- read data for the next edge
  read_pending := read_now;
  if read_now then
    macro_out := read_line;
  else
    undefine macro_out;
  end;
  if rr_loads = 1 then
    rr_line := rr_next;
  end;

  -- drop values that nothing will read
  if !(is_fill(history[WRITE_AGE].kind) | (fetch.active & fetch.stage = LOAD & fetch.action = FROM_WR)) then
    undefine wr_line;
  end;
  if !(fetch.active & fetch.stage = LOAD & fetch.action = FROM_WR_PREV) then
    undefine wr_prev_line;
  end;
  if !((fetch.active & fetch.stage = RESPOND & fetch.action != LOSS & fetch.action != NOT_FINAL) | late[10].valid) then
    undefine rr_line;
  end;
  if core = IDLE then
    undefine retries;
  end;
end;
end;

invariant "fill and evict ready never both high"
  !(fill_ready & evict_ready);

invariant "credits cover the evictions in flight"
  evictions_in_flight() + spilled <= CREDITS;
