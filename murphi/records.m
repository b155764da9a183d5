-- Departures, completion counts and record messages

-- Each slot has a host side (list write, beats, record acceptance) and an
-- engine side (armed bit, count word). Messages move through ordered channels:
-- credited pieces between the queue head and the east port, the count
-- pipeline and the record FIFO. A message that the receiving state does not
-- expect is an error. The count pipeline is one ordered channel here; its
-- cycles are in the pipeline model.

const
  SLOTS: 2;
  DEPTH: 2;
  MAXLEN: 2;
  EGRESS: 2;
  PIPE: 3;
  DUPLICATES: 1;

type
  slot_t: 0..SLOTS-1;
  amount_t: 0..MAXLEN;
  total_t: 0..2*MAXLEN;
  status_t: 0..1;
  kind_t: enum {DEPARTURE, INIT};

  message_t: record
    kind: kind_t;
    slot: slot_t;
    amount: amount_t;
    written: boolean;
    status: status_t;
    duplicate: boolean;
  end;

  entry_t: record
    slot: slot_t;
    status: status_t;
    written: total_t;
  end;

  host_t: enum {IDLE, LISTING, OPEN};

  count_t: record
    valid: boolean;
    remaining: amount_t;
    written: total_t;
    status: status_t;
  end;

var
  -- host side
  host: array [slot_t] of host_t;
  length: array [slot_t] of amount_t;
  issued: array [slot_t] of total_t;
  disturbed: array [slot_t] of boolean;
  duplicates_left: 0..DUPLICATES;

  -- list write
  arm_pending: array [slot_t] of boolean;
  init_pending: array [slot_t] of boolean;

  -- engine
  armed: array [slot_t] of boolean;
  count: array [slot_t] of count_t;
  credits: 0..DEPTH;

  egress: array [0..EGRESS-1] of message_t;
  egress_used: 0..EGRESS;
  pipe: array [0..PIPE-1] of message_t;
  pipe_used: 0..PIPE;
  fifo: array [0..DEPTH-1] of entry_t;
  fifo_used: 0..DEPTH;

  -- reference count in departure order, and the records it expects
  reference: array [slot_t] of count_t;
  expected: array [0..DEPTH-1] of entry_t;
  expected_used: 0..DEPTH;

-- Channel helpers

procedure PopEgress();
var i: 0..PIPE+DEPTH;
begin
  i := 1;
  while i < EGRESS do
    egress[i-1] := egress[i];
    i := i + 1;
  end;
  undefine egress[EGRESS-1];
  egress_used := egress_used - 1;
end;

procedure PopPipe();
var i: 0..PIPE+DEPTH;
begin
  i := 1;
  while i < PIPE do
    pipe[i-1] := pipe[i];
    i := i + 1;
  end;
  undefine pipe[PIPE-1];
  pipe_used := pipe_used - 1;
end;

procedure PopFifo();
var i: 0..PIPE+DEPTH;
begin
  i := 1;
  while i < DEPTH do
    fifo[i-1] := fifo[i];
    i := i + 1;
  end;
  undefine fifo[DEPTH-1];
  fifo_used := fifo_used - 1;
end;

procedure PopExpected();
var i: 0..PIPE+DEPTH;
begin
  i := 1;
  while i < DEPTH do
    expected[i-1] := expected[i];
    i := i + 1;
  end;
  undefine expected[DEPTH-1];
  expected_used := expected_used - 1;
end;

-- Pieces with bytes still inside the engine; a zero-byte piece past the
-- command length may depart after the record.
function InFlight(s: slot_t): boolean;
begin
  for i := 0 to EGRESS-1 do
    if i < egress_used & egress[i].slot = s & egress[i].amount > 0 then return true; end;
  end;
  for i := 0 to PIPE-1 do
    if i < pipe_used & pipe[i].kind = DEPARTURE & pipe[i].slot = s & pipe[i].amount > 0 then return true; end;
  end;
  return false;
end;

function CreditsHeld(): 0..PIPE;
var n: 0..PIPE;
begin
  n := 0;
  for i := 0 to PIPE-1 do
    if i < pipe_used & pipe[i].kind = DEPARTURE then n := n + 1; end;
  end;
  return n;
end;

-- Apply one message to a count word; returns true when a record is due
function Apply(var c: count_t; m: message_t; var overrun: boolean): boolean;
begin
  overrun := false;
  if m.kind = INIT then
    c.valid := true;
    c.remaining := m.amount;
    c.written := 0;
    c.status := 0;
    return false;
  end;
  if c.remaining = 0 then
    overrun := m.amount > 0;
    return false;
  end;
  if m.written then
    c.written := c.written + m.amount;
  end;
  if c.status = 0 then
    c.status := m.status;
  end;
  if m.amount >= c.remaining then
    overrun := m.amount > c.remaining;
    c.remaining := 0;
    return true;
  end;
  c.remaining := c.remaining - m.amount;
  return false;
end;

-- Host: word C for an idle slot

ruleset s: slot_t; n: 1..MAXLEN do
  rule "word C accepted"
    host[s] = IDLE & !arm_pending[s] & !init_pending[s]
  ==>
  begin
    host[s] := LISTING;
    length[s] := n;
    issued[s] := 0;
    disturbed[s] := InFlight(s);
    arm_pending[s] := true;
    init_pending[s] := true;
  end;
end;

ruleset s: slot_t do
  rule "armed bit set"
    arm_pending[s]
  ==>
  begin
    armed[s] := true;
    arm_pending[s] := false;
    if !init_pending[s] & host[s] = LISTING then
      host[s] := OPEN;
    end;
  end;

  rule "init enters count pipeline"
    init_pending[s] & pipe_used < PIPE
  ==>
  var m: message_t;
  begin
    m.kind := INIT;
    m.slot := s;
    m.amount := length[s];
    m.written := false;
    m.status := 0;
    m.duplicate := false;
    pipe[pipe_used] := m;
    pipe_used := pipe_used + 1;
    init_pending[s] := false;
    if !arm_pending[s] & host[s] = LISTING then
      host[s] := OPEN;
    end;
  end;
end;

-- A beat that passed the armed check leaves the queue head with a record
-- credit. A written piece has status 0, a count-only one 1.

ruleset s: slot_t; n: amount_t; w: boolean do
  rule "piece takes credit"
    host[s] = OPEN & armed[s] & credits > 0 & egress_used < EGRESS
    & issued[s] + n <= length[s]
    & (n > 0 | !w)
  ==>
  begin
    egress[egress_used].kind := DEPARTURE;
    egress[egress_used].slot := s;
    egress[egress_used].amount := n;
    egress[egress_used].written := w;
    egress[egress_used].status := (w ? 0 : 1);
    egress[egress_used].duplicate := false;
    egress_used := egress_used + 1;
    credits := credits - 1;
    issued[s] := issued[s] + n;
  end;

  rule "duplicate piece takes credit"
    armed[s] & !arm_pending[s] & !init_pending[s]
    & credits > 0 & egress_used < EGRESS & duplicates_left > 0 & n > 0 & w
  ==>
  begin
    egress[egress_used].kind := DEPARTURE;
    egress[egress_used].slot := s;
    egress[egress_used].amount := n;
    egress[egress_used].written := true;
    egress[egress_used].status := 0;
    egress[egress_used].duplicate := true;
    egress_used := egress_used + 1;
    credits := credits - 1;
    duplicates_left := duplicates_left - 1;
    disturbed[s] := true;
  end;
end;

-- East port: the departure enters the count pipeline in port order

rule "piece departs"
  egress_used > 0 & pipe_used < PIPE
==>
begin
  pipe[pipe_used] := egress[0];
  pipe_used := pipe_used + 1;
  PopEgress();
end;

-- Count update at the pipeline head

rule "count update"
  pipe_used > 0
==>
var m: message_t;
    due: boolean;
    reference_due: boolean;
    overrun: boolean;
    reference_overrun: boolean;
begin
  m := pipe[0];
  PopPipe();

  if m.kind = DEPARTURE & !count[m.slot].valid then
    error "departure for a slot that was never counted";
  end;

  if m.kind = DEPARTURE & m.duplicate then
    disturbed[m.slot] := true;
  end;

  due := Apply(count[m.slot], m, overrun);
  reference_due := Apply(reference[m.slot], m, reference_overrun);
  assert due = reference_due "record decision differs from departure order";

  if m.kind = DEPARTURE & !due then
    if credits = DEPTH then
      error "credit returned with every credit at home";
    end;
    credits := credits + 1;
  end;

  if due then
    if fifo_used = DEPTH then
      error "record pushed into a full FIFO";
    end;
    fifo[fifo_used].slot := m.slot;
    fifo[fifo_used].status := count[m.slot].status;
    fifo[fifo_used].written := count[m.slot].written;
    fifo_used := fifo_used + 1;
    assert expected_used < DEPTH "reference record queue overflow";
    expected[expected_used] := fifo[fifo_used-1];
    expected_used := expected_used + 1;
    armed[m.slot] := false;
  end;
end;

-- Record accepted on cr_

rule "record accepted"
  fifo_used > 0
==>
var e: entry_t;
begin
  e := fifo[0];
  PopFifo();
  if credits = DEPTH then
    error "credit returned with every credit at home";
  end;
  credits := credits + 1;

  -- A duplicate, or a beat of the earlier command counted after a new word C,
  -- can close the new command early, even before its list write has finished.
  if host[e.slot] = IDLE | (host[e.slot] = LISTING & !disturbed[e.slot]) then
    error "record for a slot without an open command";
  end;
  assert expected_used > 0 & expected[0] = e "record differs from the reference";
  PopExpected();

  -- Otherwise the record follows every piece of its command that carries bytes
  if !disturbed[e.slot] then
    assert issued[e.slot] = length[e.slot] & !InFlight(e.slot) "record before a departure of its command";
  end;
  host[e.slot] := IDLE;
end;

startstate
begin
  for s: slot_t do
    host[s] := IDLE;
    undefine length[s];
    issued[s] := 0;
    disturbed[s] := false;
    arm_pending[s] := false;
    init_pending[s] := false;
    armed[s] := false;
    count[s].valid := false;
    undefine count[s].remaining;
    undefine count[s].written;
    undefine count[s].status;
    reference[s] := count[s];
  end;
  duplicates_left := DUPLICATES;
  credits := DEPTH;
  undefine egress;
  egress_used := 0;
  undefine pipe;
  pipe_used := 0;
  undefine fifo;
  fifo_used := 0;
  undefine expected;
  expected_used := 0;
end;

-- Properties

invariant "credits are conserved"
  credits + egress_used + fifo_used + CreditsHeld() = DEPTH;

invariant "an open command keeps its slot armed"
  forall s: slot_t do
    (host[s] = OPEN & !disturbed[s] & issued[s] < length[s]) -> armed[s]
  end;

invariant "count matches the reference"
  forall s: slot_t do count[s] = reference[s] end;

liveness "engine can drain"
  credits = DEPTH & fifo_used = 0
  & forall s: slot_t do host[s] = IDLE end;
