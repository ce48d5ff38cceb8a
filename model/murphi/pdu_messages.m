const
  VERSIONS: 4;
  FILLS_IN_FLIGHT: 2;
  EVICTIONS: 5;
  CREDITS: 4;
  FIFO_DEPTH: 4;
  PIPE_DEPTH: 6;
  RESPONSES: 2;

type
  -- version 0 is the line that no fill has written
  version: 0..VERSIONS;
  message_kind: enum { FILL, EVICT, FETCH, DATA, RETRY, SPILL };
  message: record
    kind: message_kind;
    line: version;
  end;
  port: record
    full: boolean;
    held: message;
  end;
  fill_stage: enum { DECODING, FINAL };
  pipe_entry: record
    kind: message_kind;
    line: version;
    stage: fill_stage;
  end;

var
  fill_port: port;
  evict_port: port;
  fetch_port: port;
  spill_port: port;
  responses: array [1..RESPONSES] of message;
  response_count: 0..RESPONSES;

  pipe: array [1..PIPE_DEPTH] of pipe_entry;
  pipe_count: 0..PIPE_DEPTH;
  fifo: array [1..FIFO_DEPTH] of version;
  fifo_count: 0..FIFO_DEPTH;
  array_line: version;
  credits: 0..CREDITS;

  sent: version;
  evictions_sent: 0..EVICTIONS;
  spills_due: array [1..EVICTIONS] of version;
  spill_count: 0..EVICTIONS;
  core_pending: 0..RESPONSES;
  expected_lines: array [1..RESPONSES] of version;
  expected_count: 0..RESPONSES;
  last_accepted: version;

function fills_held(): 0..PIPE_DEPTH + 1;
var
  count: 0..PIPE_DEPTH + 1;
begin
  count := fill_port.full ? 1 : 0;
  for i: 1..PIPE_DEPTH do
    if i <= pipe_count & pipe[i].kind = FILL then
      count := count + 1;
    end;
  end;
  return count;
end;

function youngest_fill(): 0..PIPE_DEPTH;
begin
  for i := PIPE_DEPTH to 1 by -1 do
    if i <= pipe_count & pipe[i].kind = FILL then
      return i;
    end;
  end;
  return 0;
end;

function evictions_held(): 0..PIPE_DEPTH + FIFO_DEPTH;
var
  count: 0..PIPE_DEPTH + FIFO_DEPTH;
begin
  count := fifo_count;
  for i: 1..PIPE_DEPTH do
    if i <= pipe_count & pipe[i].kind = EVICT then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return !fill_port.full & !evict_port.full & !fetch_port.full & !spill_port.full
         & response_count = 0 & pipe_count = 0 & fifo_count = 0 & core_pending = 0;
end;

procedure empty_port(var target: port);
begin
  target.full := false;
  undefine target.held;
end;

procedure send(var target: port; kind: message_kind; line: version);
begin
  assert !target.full "message sent to a full port";
  target.full := true;
  target.held.kind := kind;
  target.held.line := line;
end;

procedure respond(kind: message_kind; line: version);
begin
  assert response_count < RESPONSES "fetch responses overflow";
  response_count := response_count + 1;
  responses[response_count].kind := kind;
  responses[response_count].line := line;
end;

procedure start_run();
begin
  empty_port(fill_port);
  empty_port(evict_port);
  empty_port(fetch_port);
  empty_port(spill_port);
  undefine responses;
  response_count := 0;
  undefine pipe;
  pipe_count := 0;
  undefine fifo;
  fifo_count := 0;
  array_line := 0;
  credits := CREDITS;
  sent := 0;
  evictions_sent := 0;
  undefine spills_due;
  spill_count := 0;
  core_pending := 0;
  undefine expected_lines;
  expected_count := 0;
  last_accepted := 0;
end;

startstate "reset"
begin
  start_run();
end;

-- requests

rule "L2 sends a fill"
  !fill_port.full & sent < VERSIONS & fills_held() < FILLS_IN_FLIGHT
==>
begin
  sent := sent + 1;
  send(fill_port, FILL, sent);
end;

rule "L2 sends an eviction"
  !evict_port.full & evictions_sent < EVICTIONS
==>
begin
  evictions_sent := evictions_sent + 1;
  send(evict_port, EVICT, 0);
end;

rule "core sends a fetch"
  !fetch_port.full & core_pending < RESPONSES
==>
begin
  core_pending := core_pending + 1;
  send(fetch_port, FETCH, 0);
end;

-- acceptance, one port per step, which orders every request against the others

rule "block accepts the fill port"
  fill_port.full & pipe_count < PIPE_DEPTH
==>
begin
  switch fill_port.held.kind
  case FILL:
    pipe_count := pipe_count + 1;
    pipe[pipe_count].kind := FILL;
    pipe[pipe_count].line := fill_port.held.line;
    pipe[pipe_count].stage := DECODING;
    last_accepted := fill_port.held.line;
  else
    error "fill port carries a message that the block does not expect";
  end;
  empty_port(fill_port);
end;

rule "block accepts the eviction port"
  evict_port.full & credits > 0 & pipe_count < PIPE_DEPTH
==>
begin
  switch evict_port.held.kind
  case EVICT:
    credits := credits - 1;
    pipe_count := pipe_count + 1;
    pipe[pipe_count].kind := EVICT;
    undefine pipe[pipe_count].line;
    undefine pipe[pipe_count].stage;
    spill_count := spill_count + 1;
    spills_due[spill_count] := last_accepted;
  else
    error "eviction port carries a message that the block does not expect";
  end;
  empty_port(evict_port);
end;

ruleset slot_taken: boolean do
rule "block accepts the fetch port"
  fetch_port.full & response_count < RESPONSES
==>
var
  match: 0..PIPE_DEPTH;
begin
  switch fetch_port.held.kind
  case FETCH:
    expected_count := expected_count + 1;
    expected_lines[expected_count] := last_accepted;
    match := youngest_fill();
    if match > 0 then
      if pipe[match].stage = DECODING then
        respond(RETRY, 0);
      else
        respond(DATA, pipe[match].line);
      end;
    elsif slot_taken then
      respond(RETRY, 0);
    else
      respond(DATA, array_line);
    end;
  else
    error "fetch port carries a message that the block does not expect";
  end;
  empty_port(fetch_port);
end;
end;

-- fill pipeline and array slots, in acceptance order

rule "fill line becomes final"
  exists i: 1..PIPE_DEPTH do
    i <= pipe_count & pipe[i].kind = FILL & pipe[i].stage = DECODING
  end
==>
begin
  for i: 1..PIPE_DEPTH do
    if i <= pipe_count & pipe[i].kind = FILL & pipe[i].stage = DECODING then
      pipe[i].stage := FINAL;
      return;
    end;
  end;
end;

rule "slot of the oldest request"
  pipe_count > 0 & (pipe[1].kind = EVICT | pipe[1].stage = FINAL)
==>
begin
  switch pipe[1].kind
  case FILL:
    array_line := pipe[1].line;
  case EVICT:
    assert fifo_count < FIFO_DEPTH "spill FIFO written while full";
    fifo_count := fifo_count + 1;
    fifo[fifo_count] := array_line;
  else
    error "array slot owned by a request that takes no slot";
  end;
  for i: 1..PIPE_DEPTH - 1 do
    if i < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[pipe_count];
  pipe_count := pipe_count - 1;
end;

-- spill and responses

rule "spill register loads from the FIFO"
  fifo_count > 0 & !spill_port.full
==>
begin
  send(spill_port, SPILL, fifo[1]);
  for i: 1..FIFO_DEPTH - 1 do
    if i < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifo_count];
  fifo_count := fifo_count - 1;
  credits := credits + 1;
end;

rule "L2 takes the spill"
  spill_port.full
==>
begin
  switch spill_port.held.kind
  case SPILL:
    assert spill_count > 0 "spill without an eviction";
    assert spill_port.held.line = spills_due[1] "spill carries a line other than the last fill before its eviction";
    for i: 1..EVICTIONS - 1 do
      if i < spill_count then
        spills_due[i] := spills_due[i + 1];
      end;
    end;
    undefine spills_due[spill_count];
    spill_count := spill_count - 1;
  else
    error "L2 got a message that it does not expect";
  end;
  empty_port(spill_port);
end;

rule "core takes the response"
  response_count > 0
==>
begin
  switch responses[1].kind
  case DATA:
    assert core_pending > 0 & expected_count > 0 "response without a fetch";
    assert responses[1].line = expected_lines[1] "fetch returned a line other than the last fill before it";
  case RETRY:
    assert core_pending > 0 & expected_count > 0 "retry without a fetch";
  else
    error "core got a message that it does not expect";
  end;
  core_pending := core_pending - 1;
  for i: 1..RESPONSES - 1 do
    if i < expected_count then
      expected_lines[i] := expected_lines[i + 1];
    end;
  end;
  undefine expected_lines[expected_count];
  expected_count := expected_count - 1;
  for i: 1..RESPONSES - 1 do
    if i < response_count then
      responses[i] := responses[i + 1];
    end;
  end;
  undefine responses[response_count];
  response_count := response_count - 1;
end;

-- a new run after every finished one, so a state with no step is a deadlock
rule "run done"
  quiet() & sent = VERSIONS & evictions_sent = EVICTIONS
==>
begin
  start_run();
end;

invariant "credits match the evictions held"
  credits + evictions_held() = CREDITS;

invariant "one spill due for every eviction accepted"
  spill_count = evictions_held() + (spill_port.full ? 1 : 0);

liveness "every run can finish"
  quiet() & sent = VERSIONS & evictions_sent = EVICTIONS;
