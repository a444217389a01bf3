-- conn_state sequencer, one event at a time, one rule firing per core clock edge

const
  TCBS: 2;
  SEQ: 4;
  FLIGHT_MAX: 2;
  CWND_MAX: 2;
  RTO: 2;
  WAIT_LIMIT: 13;
  EVENTS: 5;

  -- 2 picks only an idle engine and reads a written field three steps
  -- later (the design), 0 picks whenever an event waits, 1 picks as soon
  -- as the running event enters its epilogue, 3 reads a written field two
  -- steps later
  INTERLOCK: 2;

  SOURCES: 3;
  SOURCE_RX: 0;
  SOURCE_TX: 1;
  SOURCE_TIMER: 2;

  -- program steps: the four fields are read as operands at steps 3 to 6
  -- (each read leaves two steps ahead of its use), written at steps 7 to
  -- 10, and the epilogue uses nxt again and writes the copy of it
  STEP_WRITE: 7;
  STEP_EPILOGUE: 11;
  STEP_LAST: 13;

type
  tcb_t: 0..TCBS-1;
  seq_t: 0..SEQ-1;
  cwnd_t: 1..CWND_MAX;
  timer_t: 0..RTO;
  stamp_t: 0..SOURCES-1;
  source_t: 0..SOURCES-1;
  step_t: 0..STEP_LAST;
  wait_t: 0..WAIT_LIMIT;
  field_t: 0..4;

  kind_t: enum { RX_ACK, TX_SENT, TIMER };

  -- one field per ram word; copy stands for a field that the epilogue
  -- derives from an updated one (the control sequence number)
  block_t: record
    una: seq_t;
    nxt: seq_t;
    cwnd: cwnd_t;
    timer: timer_t;
    copy: seq_t;
  end;

  event_t: record
    kind: kind_t;
    tcb: tcb_t;
    arg: seq_t;
    stamp: stamp_t;
  end;

  input_t: record
    valid: boolean;
    event: event_t;
  end;

  read_t: record
    valid: boolean;
    data: seq_t;
  end;

var
  ram: array [tcb_t] of block_t;
  ghost: array [tcb_t] of block_t;
  inputs: array [source_t] of input_t;
  older: array [source_t] of array [source_t] of boolean;
  active: boolean;
  step: step_t;
  current: event_t;
  held: block_t;
  result: block_t;
  expect: block_t;
  -- ram output and operand register
  pending: read_t;
  operand: read_t;
  head_wait: wait_t;
  budget: 0..EVENTS;

-- update rules, used by both the engine and the reference

function flight(b: block_t): seq_t;
begin
  return (b.nxt + SEQ - b.una) % SEQ;
end;

procedure apply(e: event_t; var b: block_t);
var
  acked: seq_t;
  inflight: seq_t;
begin
  inflight := flight(b);
  switch e.kind
  case RX_ACK:
    acked := (e.arg + SEQ - b.una) % SEQ;
    if acked >= 1 & acked <= inflight then
      b.una := e.arg;
      if b.cwnd < CWND_MAX then b.cwnd := b.cwnd + 1; end;
      if e.arg = b.nxt then b.timer := 0; else b.timer := RTO; end;
    end;
  case TX_SENT:
    if inflight + e.arg <= FLIGHT_MAX & e.arg >= 1 then
      b.nxt := (b.nxt + e.arg) % SEQ;
      if b.timer = 0 then b.timer := RTO; end;
    end;
  case TIMER:
    if b.timer > 0 then
      b.timer := b.timer - 1;
      if b.timer = 0 & inflight > 0 then
        b.nxt := b.una;
        b.cwnd := 1;
        b.timer := RTO;
      end;
    end;
  end;
  b.copy := b.nxt;
end;

procedure clear_input(var i: input_t);
begin
  i.valid := false;
  undefine i.event;
end;

-- oldest waiting event, ties already ordered by the older matrix
function head(): 0..SOURCES;
var
  found: 0..SOURCES;
  blocked: boolean;
begin
  found := SOURCES;
  for i: source_t do
    if inputs[i].valid then
      blocked := false;
      for j: source_t do
        if j != i & inputs[j].valid & older[j][i] then blocked := true; end;
      end;
      if !blocked then found := i; end;
    end;
  end;
  return found;
end;

function may_pick(): boolean;
begin
  if INTERLOCK = 0 then return true; end;
  if INTERLOCK = 1 then return !active | step >= STEP_EPILOGUE; end;
  return !active;
end;

-- the epilogue uses nxt three steps after its write in the design, two in
-- variant 3
function reread_step(): step_t;
begin
  if INTERLOCK = 3 then return STEP_WRITE + 3; end;
  return STEP_WRITE + 4;
end;

-- the field that the running event wants as an operand two steps from now
function next_read(s: step_t): 0..5;
begin
  if s + 2 >= 3 & s + 2 <= 6 then return s + 2 - 3; end;
  if s + 2 = reread_step() then return 1; end;
  return 5;
end;

function field_value(b: block_t; f: field_t): seq_t;
begin
  switch f
  case 0: return b.una;
  case 1: return b.nxt;
  case 2: return b.cwnd;
  case 3: return b.timer;
  else return b.copy;
  end;
end;

procedure arrive(s: source_t; k: kind_t; t: tcb_t; a: seq_t);
var
  earlier: stamp_t;
begin
  earlier := 0;
  for i: source_t do
    if inputs[i].valid then
      older[i][s] := true;
      older[s][i] := false;
      if inputs[i].event.tcb = t then earlier := earlier + 1; end;
    end;
  end;
  inputs[s].valid := true;
  inputs[s].event.kind := k;
  inputs[s].event.tcb := t;
  inputs[s].event.arg := a;
  inputs[s].event.stamp := earlier;
  budget := budget - 1;
end;

startstate
begin
  for t: tcb_t do
    ram[t].una := 0;
    ram[t].nxt := 0;
    ram[t].cwnd := 1;
    ram[t].timer := 0;
    ram[t].copy := 0;
  end;
  ghost := ram;
  for i: source_t do
    clear_input(inputs[i]);
    for j: source_t do older[i][j] := false; end;
  end;
  active := false;
  step := 0;
  undefine current;
  undefine held;
  undefine result;
  undefine expect;
  pending.valid := false;
  undefine pending.data;
  operand.valid := false;
  undefine operand.data;
  head_wait := 0;
  budget := EVENTS;
end;

-- one clock edge, with an arrival offered on each empty input register
ruleset rx: 0..TCBS*SEQ; tx: 0..TCBS*FLIGHT_MAX; tm: 0..TCBS do
rule "clock"
  (rx = 0 & tx = 0 & tm = 0 | budget >= (rx != 0 ? 1 : 0) + (tx != 0 ? 1 : 0) + (tm != 0 ? 1 : 0)) &
  (rx = 0 | !inputs[SOURCE_RX].valid) &
  (tx = 0 | !inputs[SOURCE_TX].valid) &
  (tm = 0 | !inputs[SOURCE_TIMER].valid)
==>
var
  h: 0..SOURCES;
  pick: boolean;
  f: 0..5;
  g: block_t;
  write: boolean;
  wfield: field_t;
  wvalue: seq_t;
  value: seq_t;
begin
  h := head();
  pick := h < SOURCES & may_pick();

  -- the operand register holds the word whose read left two edges ago
  if operand.valid then value := operand.data; end;

  -- the running event: operands in, update, writes, epilogue
  write := false;
  if active then
    if step >= 3 & step <= 6 then
      switch step
      case 3: held.una := value;
      case 4: held.nxt := value;
      case 5: held.cwnd := value;
      case 6: held.timer := value;
      end;
    end;
    if step = 6 then
      result := held;
      apply(current, result);
    end;
    if step >= STEP_WRITE & step <= STEP_WRITE + 3 then
      write := true;
      wfield := step - STEP_WRITE;
      wvalue := field_value(result, wfield);
    end;
    if step = reread_step() then
      result.copy := value;
    end;
    if step = STEP_LAST then
      write := true;
      wfield := 4;
      wvalue := result.copy;
      assert result = expect "lost update";
    end;
  end;

  -- the read started at this edge sees the array before this edge's write,
  -- so it returns the old word when both name the same word
  if active then f := next_read(step); else f := 5; end;
  operand := pending;
  if f < 5 then
    pending.valid := true;
    pending.data := field_value(ram[current.tcb], f);
  else
    pending.valid := false;
    undefine pending.data;
  end;

  if write then
    switch wfield
    case 0: ram[current.tcb].una := wvalue;
    case 1: ram[current.tcb].nxt := wvalue;
    case 2: ram[current.tcb].cwnd := wvalue;
    case 3: ram[current.tcb].timer := wvalue;
    else ram[current.tcb].copy := wvalue;
    end;
  end;

  -- advance or end the running event
  if active then
    if step = STEP_LAST then
      active := false;
      step := 0;
      undefine current;
      undefine held;
      undefine result;
      undefine expect;
    else
      step := step + 1;
    end;
  end;

  -- a pick starts the oldest event; in the weakened variants it cuts off
  -- the one running
  if pick then
    assert inputs[h].event.stamp = 0 "out of order";
    current := inputs[h].event;
    g := ghost[current.tcb];
    apply(current, g);
    ghost[current.tcb] := g;
    expect := g;
    undefine held;
    undefine result;
    active := true;
    step := 1;
    clear_input(inputs[h]);
    for i: source_t do
      older[i][h] := false;
      older[h][i] := false;
      if inputs[i].valid & inputs[i].event.tcb = current.tcb then
        inputs[i].event.stamp := inputs[i].event.stamp - 1;
      end;
    end;
    head_wait := 0;
  elsif h < SOURCES then
    assert head_wait < WAIT_LIMIT "event starved";
    head_wait := head_wait + 1;
  end;

  -- arrivals in priority order, so older marks same-cycle ties
  if rx != 0 then
    arrive(SOURCE_RX, RX_ACK, (rx - 1) / SEQ, (rx - 1) % SEQ);
  end;
  if tx != 0 then
    arrive(SOURCE_TX, TX_SENT, (tx - 1) / FLIGHT_MAX, (tx - 1) % FLIGHT_MAX + 1);
  end;
  if tm != 0 then
    arrive(SOURCE_TIMER, TIMER, tm - 1, 0);
  end;
end;
end;

invariant "send window order"
  forall t: tcb_t do flight(ram[t]) <= FLIGHT_MAX & flight(ghost[t]) <= FLIGHT_MAX end;

invariant "lost update: array differs from the reference when idle"
  active | forall t: tcb_t do ram[t] = ghost[t] end;
