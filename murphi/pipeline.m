-- Completion read-modify-write pipeline, cycle by cycle

-- One rule is one clock cycle. Stage A holds the update that reads the count
-- macro, stage B computes the new word with forwarding from C and D, stage C
-- writes it and pushes a record, D keeps the word written in the previous
-- cycle. Word C enters stage A as a pseudo-update in a cycle without a
-- departure. The back end takes a record credit for every piece and holds
-- credited pieces until the east port accepts them. Slots 0 and 2 share a
-- macro, slot 1 has the other.

const
  SLOTS: 3;
  DEPTH: 3;
  MAXLEN: 2;
  EGRESS: 2;
  HOLD_AFTER: 2;
  DUPLICATES: 1;

type
  slot_t: 0..SLOTS-1;
  choice_t: 0..SLOTS;
  amount_t: 0..MAXLEN;
  total_t: 0..2*MAXLEN;
  status_t: 0..1;
  parity_t: 0..1;
  kind_t: 1..3;

  word_t: record
    remaining: amount_t;
    written: total_t;
    status: status_t;
  end;

  piece_t: record
    slot: slot_t;
    amount: amount_t;
    written: boolean;
    status: status_t;
  end;

  update_t: record
    valid: boolean;
    init: boolean;
    slot: slot_t;
    amount: amount_t;
    written: boolean;
    status: status_t;
    expected: word_t;
  end;

  result_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    push: boolean;
  end;

  entry_t: record
    slot: slot_t;
    status: status_t;
    written: total_t;
  end;

  host_t: enum {IDLE, LISTING, OPEN};

var
  -- count macros and their registered read data
  memory: array [slot_t] of word_t;
  initialized: array [slot_t] of boolean;
  rdata: array [parity_t] of word_t;

  -- pipeline
  a: update_t;
  b: update_t;
  c: result_t;
  d: result_t;
  credit_return: 0..2;

  -- record FIFO, head first
  fifo: array [0..DEPTH-1] of entry_t;
  fifo_used: 0..DEPTH;

  -- word C handshake
  init_valid: boolean;
  init_slot: slot_t;
  init_length: amount_t;
  init_taken: boolean;
  init_done: boolean;
  wait_count: 0..HOLD_AFTER;
  credit_hold: boolean;

  -- back end
  credits: 0..DEPTH;
  egress: array [0..EGRESS-1] of piece_t;
  egress_used: 0..EGRESS;

  -- host
  host: array [slot_t] of host_t;
  length: array [slot_t] of amount_t;
  issued: array [slot_t] of total_t;
  duplicates_left: 0..DUPLICATES;

  -- reference count in departure order, and the records it expects
  reference: array [slot_t] of word_t;
  expected: array [0..DEPTH-1] of entry_t;
  expected_used: 0..DEPTH;

function Parity(s: slot_t): parity_t;
begin
  return s % 2;
end;

-- New word and decisions for one update; the same function serves as reference
procedure Apply(var w: word_t; init: boolean; amount: amount_t; written: boolean; status: status_t;
                var push: boolean; var credit: boolean; var overrun: boolean);
begin
  push := false;
  credit := false;
  overrun := false;
  if init then
    w.remaining := amount;
    w.written := 0;
    w.status := 0;
    return;
  end;
  if w.remaining = 0 then
    credit := true;
    overrun := amount > 0;
    return;
  end;
  if written then
    w.written := w.written + amount;
  end;
  if w.status = 0 then
    w.status := status;
  end;
  if amount >= w.remaining then
    overrun := amount > w.remaining;
    w.remaining := 0;
    push := true;
    return;
  end;
  w.remaining := w.remaining - amount;
  credit := true;
end;

-- Pieces: 1 and 2 written with 1 or 2 bytes, 3 a duplicate of 1 byte.
-- Count-only and zero-byte pieces are left to the message model, because the
-- status field multiplies the states without adding a forwarding case.
function Bytes(k: kind_t): amount_t;
begin
  return (k = 2 ? 2 : 1);
end;

-- One clock cycle. take: slot of a new credited piece (SLOTS for none);
-- depart: the east port accepts the oldest piece; accept: cr_ready;
-- word_c: slot of a new word C (SLOTS for none).

ruleset take: choice_t; kind: kind_t; depart: boolean; accept: boolean;
        word_c: choice_t; word_length: 1..MAXLEN do
  rule "cycle"
    (depart -> egress_used > 0)
    & (accept -> fifo_used > 0)
    & (word_c < SLOTS -> (!init_valid & host[word_c] = IDLE))
    & (word_c = SLOTS -> word_length = 1)
    & (take = SLOTS -> kind = 1)
    & (take < SLOTS -> (credits > 0 & !credit_hold & host[take] = OPEN
                        & egress_used < EGRESS + (depart ? 1 : 0)
                        & (kind = 3 ? duplicates_left > 0 : issued[take] + Bytes(kind) <= length[take])))
  ==>
  var
    n: amount_t;
    w: boolean;
    duplicate: boolean;
    departure: piece_t;
    departing: boolean;
    enters: boolean;
    next_a: update_t;
    next_c: result_t;
    next_d: result_t;
    next_rdata: array [parity_t] of word_t;
    old: word_t;
    reference_word: word_t;
    push: boolean;
    credit: boolean;
    overrun: boolean;
    popped: boolean;
    head: entry_t;
    taking: boolean;
    waiting: boolean;
    next_credits: 0..2*DEPTH+2;
  begin
    n := Bytes(kind);
    w := true;
    duplicate := kind = 3;

    -- east port and stage A
    departing := depart;
    if departing then
      departure := egress[0];
    else
      undefine departure;
    end;
    enters := init_valid & !init_taken & !departing;

    undefine next_a;
    next_a.valid := departing | enters;
    if departing then
      next_a.init := false;
      next_a.slot := departure.slot;
      next_a.amount := departure.amount;
      next_a.written := departure.written;
      next_a.status := departure.status;
    elsif enters then
      next_a.init := true;
      next_a.slot := init_slot;
      next_a.amount := init_length;
      next_a.written := false;
      next_a.status := 0;
    end;

    -- reference applied in stage A order
    if next_a.valid then
      reference_word := reference[next_a.slot];
      Apply(reference_word, next_a.init, next_a.amount, next_a.written, next_a.status, push, credit, overrun);
      reference[next_a.slot] := reference_word;
      next_a.expected := reference_word;
      if push then
        assert expected_used < DEPTH "reference record queue overflow";
        expected[expected_used].slot := next_a.slot;
        expected[expected_used].status := reference_word.status;
        expected[expected_used].written := reference_word.written;
        expected_used := expected_used + 1;
      end;
    end;

    -- macro read issued in stage A; data is defined only after a read
    undefine next_rdata;
    if a.valid & !a.init then
      if !initialized[a.slot] then
        error "count read before its word C";
      end;
      next_rdata[Parity(a.slot)] := memory[a.slot];
    end;

    -- stage B: forwarding, new word, record decision
    undefine next_c;
    next_c.valid := false;
    push := false;
    credit := false;
    if b.valid then
      if c.valid & c.slot = b.slot then
        old := c.word;
      elsif d.valid & d.slot = b.slot then
        old := d.word;
      elsif b.init then
        undefine old;
      else
        old := rdata[Parity(b.slot)];
      end;
      Apply(old, b.init, b.amount, b.written, b.status, push, credit, overrun);
      assert old = b.expected "count word differs from the reference";
      next_c.valid := true;
      next_c.slot := b.slot;
      next_c.word := old;
      next_c.push := push;
    end;

    -- stage C: write and record push
    if c.valid then
      memory[c.slot] := c.word;
      initialized[c.slot] := true;
      if c.push then
        if fifo_used = DEPTH then
          error "record pushed into a full FIFO";
        end;
        fifo[fifo_used].slot := c.slot;
        fifo[fifo_used].status := c.word.status;
        fifo[fifo_used].written := c.word.written;
        fifo_used := fifo_used + 1;
      end;
    end;
    undefine next_d;
    next_d.valid := c.valid;
    if c.valid then
      next_d.slot := c.slot;
      next_d.word := c.word;
      next_d.push := false;
    end;

    -- record accepted on cr_ (the head as it was at the start of the cycle)
    popped := accept;
    if popped then
      head := fifo[0];
      for i := 0 to DEPTH-2 do
        fifo[i] := fifo[i+1];
      end;
      undefine fifo[DEPTH-1];
      fifo_used := fifo_used - 1;
      assert expected_used > 0 & expected[0] = head "record differs from the reference";
      for i := 0 to DEPTH-2 do
        expected[i] := expected[i+1];
      end;
      undefine expected[DEPTH-1];
      expected_used := expected_used - 1;
      if host[head.slot] != OPEN then
        error "record for a slot without an open command";
      end;
      host[head.slot] := IDLE;
      undefine length[head.slot];
      issued[head.slot] := 0;
    end;

    -- back end: credits come back, the oldest piece departs, a new one is taken
    next_credits := credits + credit_return;
    if next_credits > DEPTH then
      error "more credits than records";
    end;
    if departing then
      for i := 0 to EGRESS-2 do
        egress[i] := egress[i+1];
      end;
      undefine egress[EGRESS-1];
      egress_used := egress_used - 1;
    end;
    taking := take < SLOTS;
    if taking then
      egress[egress_used].slot := take;
      egress[egress_used].amount := n;
      egress[egress_used].written := w;
      egress[egress_used].status := (w ? 0 : 1);
      egress_used := egress_used + 1;
      next_credits := next_credits - 1;
      if duplicate then
        duplicates_left := duplicates_left - 1;
      else
        issued[take] := issued[take] + n;
      end;
    end;
    credits := next_credits;
    credit_return := (b.valid & credit ? 1 : 0) + (popped ? 1 : 0);

    -- word C handshake: the list write drops its request after init_done
    waiting := init_valid & !init_taken & !enters;
    if waiting then
      if wait_count < HOLD_AFTER then
        wait_count := wait_count + 1;
      end;
      credit_hold := wait_count = HOLD_AFTER;
    else
      wait_count := 0;
      credit_hold := false;
    end;
    init_taken := init_valid & (init_taken | enters);
    if init_done then
      host[init_slot] := OPEN;
      init_valid := false;
      undefine init_slot;
      undefine init_length;
    elsif word_c < SLOTS then
      init_valid := true;
      init_slot := word_c;
      init_length := word_length;
      host[word_c] := LISTING;
      length[word_c] := word_length;
      issued[word_c] := 0;
    end;
    init_done := enters;

    b := a;
    a := next_a;
    c := next_c;
    d := next_d;
    rdata := next_rdata;
  end;
end;

startstate
begin
  undefine memory;
  undefine rdata;
  for s: slot_t do
    initialized[s] := false;
    host[s] := IDLE;
    undefine length[s];
    issued[s] := 0;
  end;
  undefine a;
  a.valid := false;
  undefine b;
  b.valid := false;
  undefine c;
  c.valid := false;
  undefine d;
  d.valid := false;
  credit_return := 0;
  undefine fifo;
  fifo_used := 0;
  init_valid := false;
  undefine init_slot;
  undefine init_length;
  init_taken := false;
  init_done := false;
  wait_count := 0;
  credit_hold := false;
  credits := DEPTH;
  undefine egress;
  egress_used := 0;
  duplicates_left := DUPLICATES;
  undefine reference;
  undefine expected;
  expected_used := 0;
end;

-- Properties

function Held(u: update_t): 0..1;
begin
  return (u.valid & !u.init ? 1 : 0);
end;

invariant "credits are conserved"
  credits + credit_return + egress_used + Held(a) + Held(b)
  + (c.valid & c.push ? 1 : 0) + fifo_used = DEPTH;
