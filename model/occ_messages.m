-- ============================================================================
-- occ_messages.m : lock and commit protocol between the units
-- ============================================================================

-- ---- Sizes -----------------------------------------------------------------
const
  BANKS         : 2;
  STRIPES       : 2;
  BATCHES       : 3;
  SLOTS         : 1;
  VERSIONS      : 4;
  WRITE_LINES   : 1;
  READ_LINES    : 1;
  OPQ_DEPTH     : 2;
  LOCK_DEPTH    : 2;
  STAGE_SLOTS   : 2;
  DRAIN_CREDITS : 2;
  TICKETS       : 4;
  RESULTS       : 6;

  -- 1 counts a batch's lines for the ticket at its commit decision, 0 only
  -- once they are queued for drain after the last increment
  TICKET_AT_COMMIT : 1;

type
  Bank     : 0..BANKS-1;
  Stripe   : 0..STRIPES-1;
  Batch    : 0..BATCHES-1;
  Slot     : 0..SLOTS-1;
  Version  : 0..VERSIONS-1;
  Ticket   : 0..TICKETS-1;
  Line     : 0..READ_LINES-1;
  Seen     : enum { NotRead, SeenCurrent };

  OpKind   : enum { ReadLine, ReadSet, WriteLine, BatchEnd };
  Op : record
    kind   : OpKind;
    batch  : Batch;
    slot   : Slot;
    stripe : Stripe;
    seen   : Version;
    line   : Line;
    last   : boolean;
  end;

  EntryState : enum { Held, Draining };
  Entry : record
    batch   : Batch;
    state   : EntryState;
    write   : boolean;
    version : Version;
    lines   : 0..WRITE_LINES;
  end;
  EntryList : record
    entry : array[0..BATCHES-1] of Entry;
    count : 0..BATCHES;
  end;

  StagedLine : record
    batch  : Batch;
    stripe : Stripe;
    queued : boolean;
  end;

  DrainLine : record
    batch   : Batch;
    stripe  : Stripe;
    version : Version;
  end;

  Vote : record
    batch    : Batch;
    mismatch : boolean;
    held     : boolean;
  end;

  Decision : record
    batch  : Batch;
    commit : boolean;
  end;

  ResultKind : enum { Stamp, Release };
  Result : record
    kind    : ResultKind;
    slot    : Slot;
    line    : Line;
    version : Version;
    held    : boolean;
    wait    : boolean;
    ticket  : Ticket;
  end;

  BankState : record
    queue       : array[0..OPQ_DEPTH-1] of Op;
    queued      : 0..OPQ_DEPTH;
    lock        : array[Stripe] of EntryList;
    table       : array[Stripe] of Version;
    mismatch    : boolean;
    held        : boolean;
    voted       : array[0..BATCHES-1] of Batch;
    votes       : 0..BATCHES;
    bump_queue  : array[0..BATCHES-1] of Batch;
    bumps       : 0..BATCHES;
    staging     : array[0..STAGE_SLOTS-1] of StagedLine;
    staged      : 0..STAGE_SLOTS;
    sent        : array[0..DRAIN_CREDITS-1] of DrainLine;
    in_flight   : 0..DRAIN_CREDITS;
    credits     : 0..DRAIN_CREDITS;
    drain_count : Ticket;
  end;

  WriteBatch : record
    live     : boolean;
    seen     : array[Stripe] of Seen;
    seen_version : array[Stripe] of Version;
    writes   : array[Stripe] of 0..WRITE_LINES;
    count    : 0..WRITE_LINES;
    decided  : boolean;
    commit   : boolean;
    conflict : boolean;
    accepted : 0..WRITE_LINES;
    applied  : 0..BANKS;
    new_version : array[Stripe] of Version;
  end;

  ReadLineState : record
    stripe  : Stripe;
    stamped : boolean;
    version : Version;
    held    : boolean;
    wait    : boolean;
    ticket  : Ticket;
    lag     : boolean;
    lag_version : Version;
  end;

  ReadSlot : record
    live       : boolean;
    lines      : 1..READ_LINES;
    line       : array[Line] of ReadLineState;
    stamp_sent : boolean;
    requests   : 0..READ_LINES;
  end;

-- ---- State -----------------------------------------------------------------
var
  -- ingress
  open          : boolean;
  open_batch    : Batch;
  open_left     : 0..WRITE_LINES;
  next_batch    : Batch;
  batches_free  : 0..BATCHES;
  next_slot     : Slot;
  slots_free    : 0..SLOTS;
  op_credit     : array[Bank] of 0..OPQ_DEPTH;
  lock_credit   : array[Bank] of 0..LOCK_DEPTH;
  stage_credit  : array[Bank] of 0..STAGE_SLOTS;

  -- banks
  bank          : array[Bank] of BankState;

  -- sequencer
  votes         : array[Bank] of record vote : array[0..BATCHES-1] of Vote; count : 0..BATCHES; end;
  decisions     : array[Bank] of record dec : array[0..BATCHES-1] of Decision; count : 0..BATCHES; end;
  next_decision : Batch;
  next_status   : Batch;

  -- drain
  drain_buffer  : array[Bank] of record line : array[0..DRAIN_CREDITS-1] of DrainLine; count : 0..DRAIN_CREDITS; end;
  accepts       : array[Bank] of record line : array[0..DRAIN_CREDITS-1] of DrainLine; count : 0..DRAIN_CREDITS; end;

  -- response
  results       : array[Bank] of record result : array[0..RESULTS-1] of Result; count : 0..RESULTS; end;
  slot          : array[Slot] of ReadSlot;
  released      : array[Bank] of Ticket;
  stamp_next    : Slot;
  request_next  : Slot;

  -- reference
  batch         : array[Batch] of WriteBatch;
  reference     : array[Stripe] of Version;
  memory        : array[Stripe] of Version;
  memory_batch  : array[Stripe] of Batch;

-- ---- Helpers ---------------------------------------------------------------
function bank_of(s : Stripe) : Bank;
begin
  return s % BANKS;
end;

function current_version(b : Bank; s : Stripe) : Version;
begin
  if bank[b].lock[s].count > 0 then
    return bank[b].lock[s].entry[bank[b].lock[s].count - 1].version;
  end;
  return bank[b].table[s];
end;

function held_by_other(b : Bank; s : Stripe; owner : Batch) : boolean;
begin
  return exists i : 0..BATCHES-1 do
    i < bank[b].lock[s].count
    & bank[b].lock[s].entry[i].state = Held
    & bank[b].lock[s].entry[i].batch != owner
  end;
end;

function held_by(b : Bank; s : Stripe; owner : Batch) : boolean;
begin
  return exists i : 0..BATCHES-1 do
    i < bank[b].lock[s].count
    & bank[b].lock[s].entry[i].state = Held
    & bank[b].lock[s].entry[i].batch = owner
  end;
end;

function any_held(b : Bank; s : Stripe) : boolean;
begin
  return exists i : 0..BATCHES-1 do
    i < bank[b].lock[s].count & bank[b].lock[s].entry[i].state = Held
  end;
end;

function any_draining(b : Bank; s : Stripe) : boolean;
begin
  return exists i : 0..BATCHES-1 do
    i < bank[b].lock[s].count & bank[b].lock[s].entry[i].state = Draining
  end;
end;

function reached(count : Ticket; ticket : Ticket) : boolean;
begin
  return (count + TICKETS - ticket) % TICKETS < TICKETS / 2;
end;

function locks_in_use(b : Bank) : 0..LOCK_DEPTH * 2;
var n : 0..LOCK_DEPTH * 2;
begin
  n := 0;
  for s : Stripe do
    n := n + bank[b].lock[s].count;
  end;
  for i := 0 to OPQ_DEPTH - 1 do
    if i < bank[b].queued then
      if bank[b].queue[i].kind = ReadSet | bank[b].queue[i].kind = WriteLine then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure remove_entry(b : Bank; s : Stripe; i : 0..BATCHES-1);
begin
  alias l : bank[b].lock[s] do
    for j := 0 to BATCHES - 2 do
      if j >= i & j + 1 < l.count then
        l.entry[j] := l.entry[j + 1];
      end;
    end;
    undefine l.entry[l.count - 1];
    l.count := l.count - 1;
  end;
  lock_credit[b] := lock_credit[b] + 1;
end;

procedure push_op(b : Bank; op : Op);
begin
  assert bank[b].queued < OPQ_DEPTH "op queue overflow";
  bank[b].queue[bank[b].queued] := op;
  bank[b].queued := bank[b].queued + 1;
  op_credit[b] := op_credit[b] - 1;
  if op.kind = ReadSet | op.kind = WriteLine then
    lock_credit[b] := lock_credit[b] - 1;
  end;
end;

procedure push_result(b : Bank; r : Result);
begin
  assert results[b].count < RESULTS "result channel overflow";
  results[b].result[results[b].count] := r;
  results[b].count := results[b].count + 1;
end;

procedure end_marker(b : Bank; w : Batch);
var op : Op;
begin
  undefine op;
  op.kind := BatchEnd;
  op.batch := w;
  op.last := true;
  push_op(b, op);
end;

-- Versions are kept relative to the memory's version of each stripe and
-- tickets relative to the response unit's release count, so that states that
-- differ only by a count of past commits are one state.
procedure shift(var v : Version; d : Version);
begin
  if !isundefined(v) then
    v := (v + VERSIONS - d) % VERSIONS;
  end;
end;

procedure shift_line(var line : DrainLine; s : Stripe; d : Version);
begin
  if !isundefined(line.stripe) then
    if line.stripe = s then shift(line.version, d); end;
  end;
end;

procedure normalise_versions(s : Stripe);
var d : Version;
    b : Bank;
begin
  d := memory[s];
  b := bank_of(s);
  shift(memory[s], d);
  shift(reference[s], d);
  shift(bank[b].table[s], d);
  for i := 0 to BATCHES - 1 do
    if i < bank[b].lock[s].count then shift(bank[b].lock[s].entry[i].version, d); end;
  end;
  for w : Batch do
    if batch[w].live then
      shift(batch[w].seen_version[s], d);
      shift(batch[w].new_version[s], d);
    end;
  end;
  for i := 0 to OPQ_DEPTH - 1 do
    if i < bank[b].queued then
      if bank[b].queue[i].kind = ReadSet & bank[b].queue[i].stripe = s then
        shift(bank[b].queue[i].seen, d);
      end;
    end;
  end;
  for i := 0 to RESULTS - 1 do
    if i < results[b].count then
      if results[b].result[i].kind = Stamp then
        if slot[results[b].result[i].slot].line[results[b].result[i].line].stripe = s then
          shift(results[b].result[i].version, d);
        end;
      end;
    end;
  end;
  for r : Slot do
    for k : Line do
      if slot[r].live & k < slot[r].lines then
        if slot[r].line[k].stripe = s then
          shift(slot[r].line[k].version, d);
          shift(slot[r].line[k].lag_version, d);
        end;
      end;
    end;
  end;
  for c : Bank do
    for j := 0 to DRAIN_CREDITS - 1 do
      shift_line(bank[c].sent[j], s, d);
      shift_line(drain_buffer[c].line[j], s, d);
      shift_line(accepts[c].line[j], s, d);
    end;
  end;
end;

procedure shift_ticket(var v : Ticket);
begin
  if !isundefined(v) then
    v := (v + TICKETS - 1) % TICKETS;
  end;
end;

procedure normalise_tickets(b : Bank);
begin
  released[b] := 0;
  shift_ticket(bank[b].drain_count);
  for i := 0 to RESULTS - 1 do
    if i < results[b].count then
      if results[b].result[i].kind = Stamp then
        shift_ticket(results[b].result[i].ticket);
      end;
    end;
  end;
  for r : Slot do
    for k : Line do
      if slot[r].live & k < slot[r].lines then
        if bank_of(slot[r].line[k].stripe) = b then
          shift_ticket(slot[r].line[k].ticket);
        end;
      end;
    end;
  end;
end;

-- ---- Ingress ---------------------------------------------------------------
ruleset r0 : Seen; r1 : Seen; n : 0..WRITE_LINES do
  rule "write header"
    !open & batches_free > 0
    & forall b : Bank do
        op_credit[b] >= 1
        & lock_credit[b] >= (r0 != NotRead & bank_of(0) = b ? 1 : 0)
                          + (r1 != NotRead & bank_of(1) = b ? 1 : 0)
      end
  ==>
  var op : Op;
      seen : array[Stripe] of Seen;
      ops : array[Bank] of 0..STRIPES;
      done : array[Bank] of 0..STRIPES;
  begin
    seen[0] := r0;
    seen[1] := r1;
    alias w : batch[next_batch] do
      undefine w;
      w.live := true;
      w.count := n;
      w.decided := false;
      w.conflict := false;
      w.accepted := 0;
      w.applied := 0;
      for s : Stripe do
        w.seen[s] := seen[s];
        w.writes[s] := 0;
        if seen[s] = SeenCurrent then
          w.seen_version[s] := reference[s];
        end;
      end;

      for b : Bank do
        ops[b] := 0;
        done[b] := 0;
      end;
      for s : Stripe do
        if seen[s] != NotRead then
          ops[bank_of(s)] := ops[bank_of(s)] + 1;
        end;
      end;
      for s : Stripe do
        if seen[s] != NotRead then
          undefine op;
          op.kind := ReadSet;
          op.batch := next_batch;
          op.stripe := s;
          op.seen := w.seen_version[s];
          done[bank_of(s)] := done[bank_of(s)] + 1;
          op.last := n = 0 & done[bank_of(s)] = ops[bank_of(s)];
          push_op(bank_of(s), op);
        end;
      end;
      if n = 0 then
        for b : Bank do
          if ops[b] = 0 then
            end_marker(b, next_batch);
          end;
        end;
      end;
    end;

    if n > 0 then
      open := true;
      open_batch := next_batch;
      open_left := n;
    end;
    next_batch := (next_batch + 1) % BATCHES;
    batches_free := batches_free - 1;
  end;
end;

ruleset s : Stripe do
  rule "write data"
    open
    & op_credit[bank_of(s)] >= 1 & lock_credit[bank_of(s)] >= 1 & stage_credit[bank_of(s)] >= 1
    & (open_left > 1 | forall b : Bank do b = bank_of(s) | op_credit[b] >= 1 end)
  ==>
  var op : Op;
  begin
    undefine op;
    op.kind := WriteLine;
    op.batch := open_batch;
    op.stripe := s;
    op.last := open_left = 1;
    push_op(bank_of(s), op);
    stage_credit[bank_of(s)] := stage_credit[bank_of(s)] - 1;

    alias b : bank[bank_of(s)] do
      b.staging[b.staged].batch := open_batch;
      b.staging[b.staged].stripe := s;
      b.staging[b.staged].queued := false;
      b.staged := b.staged + 1;
    end;
    batch[open_batch].writes[s] := batch[open_batch].writes[s] + 1;

    if open_left = 1 then
      for b : Bank do
        if b != bank_of(s) then
          end_marker(b, open_batch);
        end;
      end;
      open := false;
      undefine open_batch;
      open_left := 0;
    else
      open_left := open_left - 1;
    end;
  end;
end;

ruleset n : 1..READ_LINES; s0 : Stripe; s1 : Stripe do
  rule "read header"
    !open & slots_free > 0
    & (n = 2 | s1 = 0)
    & forall b : Bank do
        op_credit[b] >= (bank_of(s0) = b ? 1 : 0) + (n = 2 & bank_of(s1) = b ? 1 : 0)
      end
  ==>
  var op : Op;
  begin
    alias r : slot[next_slot] do
      undefine r;
      r.live := true;
      r.lines := n;
      r.stamp_sent := false;
      r.requests := 0;
      for i : Line do
        if i < n then
          r.line[i].stripe := (i = 0 ? s0 : s1);
          r.line[i].stamped := false;
          undefine op;
          op.kind := ReadLine;
          op.slot := next_slot;
          op.stripe := r.line[i].stripe;
          op.line := i;
          op.last := false;
          push_op(bank_of(op.stripe), op);
        end;
      end;
    end;
    next_slot := (next_slot + 1) % SLOTS;
    slots_free := slots_free - 1;
  end;
end;

-- ---- Bank lookup -----------------------------------------------------------
ruleset b : Bank do
  rule "lookup"
    bank[b].queued > 0
  ==>
  var op : Op;
      r : Result;
      v : Vote;
  begin
    op := bank[b].queue[0];
    for i := 0 to OPQ_DEPTH - 2 do
      bank[b].queue[i] := bank[b].queue[i + 1];
    end;
    undefine bank[b].queue[OPQ_DEPTH - 1];
    bank[b].queued := bank[b].queued - 1;
    op_credit[b] := op_credit[b] + 1;

    switch op.kind
    case ReadLine:
      undefine r;
      r.kind := Stamp;
      r.slot := op.slot;
      r.line := op.line;
      r.version := current_version(b, op.stripe);
      r.held := any_held(b, op.stripe);
      r.wait := any_draining(b, op.stripe);
      if r.wait then
        r.ticket := bank[b].drain_count;
      end;
      push_result(b, r);
      slot[op.slot].line[op.line].lag := r.version != memory[op.stripe];
      slot[op.slot].line[op.line].lag_version := r.version;

    case ReadSet, WriteLine:
      alias l : bank[b].lock[op.stripe] do
        if held_by_other(b, op.stripe, op.batch) then
          bank[b].held := true;
          batch[op.batch].conflict := true;
          lock_credit[b] := lock_credit[b] + 1;
        elsif held_by(b, op.stripe, op.batch) then
          for i := 0 to BATCHES - 1 do
            if i < l.count & l.entry[i].state = Held & l.entry[i].batch = op.batch then
              if op.kind = WriteLine then
                l.entry[i].write := true;
              end;
            end;
          end;
          lock_credit[b] := lock_credit[b] + 1;
        else
          assert l.count < BATCHES "lock list overflow";
          l.entry[l.count].batch := op.batch;
          l.entry[l.count].state := Held;
          l.entry[l.count].write := op.kind = WriteLine;
          l.entry[l.count].version := current_version(b, op.stripe);
          l.entry[l.count].lines := 0;
          l.count := l.count + 1;
        end;
        if op.kind = ReadSet & op.seen != current_version(b, op.stripe) then
          bank[b].mismatch := true;
        end;
      end;

    case BatchEnd:
    end;

    if op.last then
      v.batch := op.batch;
      v.mismatch := bank[b].mismatch;
      v.held := bank[b].held;
      assert votes[b].count < BATCHES "vote channel overflow";
      votes[b].vote[votes[b].count] := v;
      votes[b].count := votes[b].count + 1;
      bank[b].voted[bank[b].votes] := op.batch;
      bank[b].votes := bank[b].votes + 1;
      bank[b].mismatch := false;
      bank[b].held := false;
    end;
  end;
end;

-- ---- Sequencer -------------------------------------------------------------
rule "decide"
  forall b : Bank do votes[b].count > 0 end
==>
var commit : boolean;
    held : boolean;
    matched : boolean;
    d : Decision;
begin
  commit := true;
  held := false;
  for b : Bank do
    if votes[b].vote[0].batch != next_decision then
      error "vote for a batch out of order";
    end;
    if votes[b].vote[0].mismatch | votes[b].vote[0].held then
      commit := false;
    end;
    if votes[b].vote[0].held then
      held := true;
    end;
    for i := 0 to BATCHES - 2 do
      votes[b].vote[i] := votes[b].vote[i + 1];
    end;
    undefine votes[b].vote[BATCHES - 1];
    votes[b].count := votes[b].count - 1;
  end;

  alias w : batch[next_decision] do
    matched := forall s : Stripe do
      w.seen[s] = NotRead | w.seen_version[s] = reference[s]
    end;
    assert !commit | !w.conflict "commit with a stripe held by another batch";
    assert !commit | matched "commit on a stale read set";
    assert commit | held | !matched "abort on a current read set without a held stripe";
    w.decided := true;
    w.commit := commit;
    if commit then
      for s : Stripe do
        if w.writes[s] > 0 then
          reference[s] := (reference[s] + 1) % VERSIONS;
          w.new_version[s] := reference[s];
        end;
      end;
    end;
  end;

  d.batch := next_decision;
  d.commit := commit;
  for b : Bank do
    assert decisions[b].count < BATCHES "decision channel overflow";
    decisions[b].dec[decisions[b].count] := d;
    decisions[b].count := decisions[b].count + 1;
  end;
  next_decision := (next_decision + 1) % BATCHES;
end;

rule "status"
  batch[next_status].live & batch[next_status].decided & batch[next_status].applied = BANKS
  & (!batch[next_status].commit | batch[next_status].accepted = batch[next_status].count)
==>
begin
  undefine batch[next_status];
  batch[next_status].live := false;
  next_status := (next_status + 1) % BATCHES;
  batches_free := batches_free + 1;
end;

-- ---- Bank decision and increment -------------------------------------------
ruleset b : Bank do
  rule "decision"
    decisions[b].count > 0
  ==>
  var d : Decision;
      lines : 0..STAGE_SLOTS;
      i : 0..BATCHES;
      k : 0..STAGE_SLOTS;
      bumped : boolean;
  begin
    bumped := false;
    d := decisions[b].dec[0];
    for j := 0 to BATCHES - 2 do
      decisions[b].dec[j] := decisions[b].dec[j + 1];
    end;
    undefine decisions[b].dec[BATCHES - 1];
    decisions[b].count := decisions[b].count - 1;

    if bank[b].votes = 0 | bank[b].voted[0] != d.batch then
      error "decision for a batch that the bank has not voted next";
    end;
    for j := 0 to BATCHES - 2 do
      if j + 1 < bank[b].votes then
        bank[b].voted[j] := bank[b].voted[j + 1];
      end;
    end;
    undefine bank[b].voted[bank[b].votes - 1];
    bank[b].votes := bank[b].votes - 1;

    for s : Stripe do
      i := 0;
      while i < bank[b].lock[s].count do
        alias e : bank[b].lock[s].entry[i] do
          if e.state = Held & e.batch = d.batch & (!d.commit | !e.write) then
            remove_entry(b, s, i);
          else
            if e.state = Held & e.batch = d.batch then
              bumped := true;
            end;
            i := i + 1;
          end;
        end;
      end;
    end;

    lines := 0;
    k := 0;
    while k < bank[b].staged do
      if bank[b].staging[k].batch = d.batch & !bank[b].staging[k].queued then
        if d.commit then
          lines := lines + 1;
          k := k + 1;
        else
          for j := 0 to STAGE_SLOTS - 2 do
            if j >= k & j + 1 < bank[b].staged then
              bank[b].staging[j] := bank[b].staging[j + 1];
            end;
          end;
          undefine bank[b].staging[bank[b].staged - 1];
          bank[b].staged := bank[b].staged - 1;
          stage_credit[b] := stage_credit[b] + 1;
        end;
      else
        k := k + 1;
      end;
    end;
    if TICKET_AT_COMMIT = 1 then
      bank[b].drain_count := (bank[b].drain_count + lines) % TICKETS;
    end;
    if bumped then
      bank[b].bump_queue[bank[b].bumps] := d.batch;
      bank[b].bumps := bank[b].bumps + 1;
    end;
    batch[d.batch].applied := batch[d.batch].applied + 1;
  end;

  ruleset s : Stripe do
    rule "increment"
      bank[b].bumps > 0 & held_by(b, s, bank[b].bump_queue[0])
    ==>
    begin
      for i := 0 to BATCHES - 1 do
        if i < bank[b].lock[s].count then
          alias e : bank[b].lock[s].entry[i] do
            if e.state = Held & e.batch = bank[b].bump_queue[0] then
              e.version := (e.version + 1) % VERSIONS;
              e.state := Draining;
              e.lines := 0;
              for k := 0 to STAGE_SLOTS - 1 do
                if k < bank[b].staged then
                  if bank[b].staging[k].batch = e.batch & bank[b].staging[k].stripe = s
                     & !bank[b].staging[k].queued then
                    e.lines := e.lines + 1;
                  end;
                end;
              end;
              assert e.version = batch[e.batch].new_version[s] "lost or doubled increment";
              bank[b].table[s] := e.version;
            end;
          end;
        end;
      end;
    end;
  end;

  rule "queue for drain"
    bank[b].bumps > 0 & forall s : Stripe do !held_by(b, s, bank[b].bump_queue[0]) end
  ==>
  begin
    for k := 0 to STAGE_SLOTS - 1 do
      if k < bank[b].staged then
        if bank[b].staging[k].batch = bank[b].bump_queue[0] & !bank[b].staging[k].queued then
          bank[b].staging[k].queued := true;
          if TICKET_AT_COMMIT = 0 then
            bank[b].drain_count := (bank[b].drain_count + 1) % TICKETS;
          end;
        end;
      end;
    end;
    for j := 0 to BATCHES - 2 do
      if j + 1 < bank[b].bumps then
        bank[b].bump_queue[j] := bank[b].bump_queue[j + 1];
      end;
    end;
    undefine bank[b].bump_queue[bank[b].bumps - 1];
    bank[b].bumps := bank[b].bumps - 1;
  end;

-- ---- Bank drain --------------------------------------------------------------
  rule "send line"
    bank[b].staged > 0 & bank[b].staging[0].queued & bank[b].credits > 0
  ==>
  var line : DrainLine;
  begin
    line.batch := bank[b].staging[0].batch;
    line.stripe := bank[b].staging[0].stripe;
    undefine line.version;
    for i := 0 to BATCHES - 1 do
      if i < bank[b].lock[line.stripe].count then
        if bank[b].lock[line.stripe].entry[i].state = Draining
           & bank[b].lock[line.stripe].entry[i].batch = line.batch then
          line.version := bank[b].lock[line.stripe].entry[i].version;
        end;
      end;
    end;
    assert !isundefined(line.version) "line sent without a draining entry";

    for j := 0 to STAGE_SLOTS - 2 do
      bank[b].staging[j] := bank[b].staging[j + 1];
    end;
    undefine bank[b].staging[STAGE_SLOTS - 1];
    bank[b].staged := bank[b].staged - 1;
    stage_credit[b] := stage_credit[b] + 1;

    bank[b].sent[bank[b].in_flight] := line;
    bank[b].in_flight := bank[b].in_flight + 1;
    bank[b].credits := bank[b].credits - 1;
    drain_buffer[b].line[drain_buffer[b].count] := line;
    drain_buffer[b].count := drain_buffer[b].count + 1;
  end;

  rule "acceptance"
    accepts[b].count > 0
  ==>
  var line : DrainLine;
      r : Result;
      i : 0..BATCHES;
      s : Stripe;
  begin
    line := accepts[b].line[0];
    for j := 0 to DRAIN_CREDITS - 2 do
      accepts[b].line[j] := accepts[b].line[j + 1];
    end;
    undefine accepts[b].line[DRAIN_CREDITS - 1];
    accepts[b].count := accepts[b].count - 1;

    if bank[b].in_flight = 0 | bank[b].sent[0] != line then
      error "acceptance of a line that the bank did not send next";
    end;
    for j := 0 to DRAIN_CREDITS - 2 do
      bank[b].sent[j] := bank[b].sent[j + 1];
    end;
    undefine bank[b].sent[DRAIN_CREDITS - 1];
    bank[b].in_flight := bank[b].in_flight - 1;

    s := line.stripe;
    i := 0;
    while i < bank[b].lock[s].count do
      alias e : bank[b].lock[s].entry[i] do
        if e.state = Draining & e.batch = line.batch then
          e.lines := e.lines - 1;
          if e.lines = 0 then
            assert i = 0 "draining entry freed out of commit order";
            remove_entry(b, s, i);
          end;
          i := BATCHES;
        else
          i := i + 1;
        end;
      end;
    end;

    undefine r;
    r.kind := Release;
    push_result(b, r);
  end;
end;

-- ---- Drain gather and memory -------------------------------------------------
ruleset b : Bank do
  rule "memory write"
    drain_buffer[b].count > 0
  ==>
  var line : DrainLine;
  begin
    line := drain_buffer[b].line[0];
    for j := 0 to DRAIN_CREDITS - 2 do
      drain_buffer[b].line[j] := drain_buffer[b].line[j + 1];
    end;
    undefine drain_buffer[b].line[DRAIN_CREDITS - 1];
    drain_buffer[b].count := drain_buffer[b].count - 1;
    bank[b].credits := bank[b].credits + 1;

    alias s : line.stripe do
      if line.version = memory[s] then
        assert !isundefined(memory_batch[s]) & memory_batch[s] = line.batch
          "two batches wrote one version of a stripe";
      else
        assert line.version = (memory[s] + 1) % VERSIONS "lines of a stripe out of commit order";
      end;
      memory[s] := line.version;
      memory_batch[s] := line.batch;
      for r : Slot do
        for i : Line do
          if slot[r].live & i < slot[r].lines then
            if slot[r].line[i].stripe = s & !isundefined(slot[r].line[i].lag) then
              if slot[r].line[i].lag & slot[r].line[i].lag_version = line.version then
                slot[r].line[i].lag := false;
              end;
            end;
          end;
        end;
      end;
    end;
    batch[line.batch].accepted := batch[line.batch].accepted + 1;

    accepts[b].line[accepts[b].count] := line;
    accepts[b].count := accepts[b].count + 1;
    normalise_versions(line.stripe);
  end;
end;

-- ---- Response unit ---------------------------------------------------------
ruleset b : Bank do
  rule "result"
    results[b].count > 0
  ==>
  var r : Result;
  begin
    r := results[b].result[0];
    for j := 0 to RESULTS - 2 do
      results[b].result[j] := results[b].result[j + 1];
    end;
    undefine results[b].result[RESULTS - 1];
    results[b].count := results[b].count - 1;

    if r.kind = Release then
      released[b] := (released[b] + 1) % TICKETS;
      normalise_tickets(b);
    else
      alias l : slot[r.slot].line[r.line] do
        if !slot[r.slot].live | r.line >= slot[r.slot].lines then
          error "stamp for a read slot that is not open";
        end;
        if l.stamped | bank_of(l.stripe) != b then
          error "stamp from the wrong bank or twice";
        end;
        l.stamped := true;
        l.version := r.version;
        l.held := r.held;
        l.wait := r.wait;
        if r.wait then
          l.ticket := r.ticket;
          assert !reached(released[b], r.ticket) "release counted before the stamp that waits for it";
        end;
      end;
    end;
  end;
end;

rule "stamp flit"
  slot[stamp_next].live & !slot[stamp_next].stamp_sent
  & forall i : Line do i >= slot[stamp_next].lines | slot[stamp_next].line[i].stamped end
==>
begin
  slot[stamp_next].stamp_sent := true;
  if slot[stamp_next].requests = slot[stamp_next].lines then
    undefine slot[stamp_next];
    slot[stamp_next].live := false;
    slots_free := slots_free + 1;
  end;
  stamp_next := (stamp_next + 1) % SLOTS;
end;

rule "read request"
  slot[request_next].live
  & slot[request_next].requests < slot[request_next].lines
  & slot[request_next].line[slot[request_next].requests].stamped
  & (!slot[request_next].line[slot[request_next].requests].wait
     | reached(released[bank_of(slot[request_next].line[slot[request_next].requests].stripe)],
               slot[request_next].line[slot[request_next].requests].ticket))
==>
begin
  alias r : slot[request_next] do
    alias l : r.line[r.requests] do
      assert l.held | !l.lag "read request would return data older than its stamp";
    end;
    r.requests := r.requests + 1;
    if r.requests = r.lines then
      if r.stamp_sent then
        undefine slot[request_next];
        slot[request_next].live := false;
        slots_free := slots_free + 1;
      end;
      request_next := (request_next + 1) % SLOTS;
    end;
  end;
end;

-- ---- Start -----------------------------------------------------------------
startstate
begin
  open := false;
  undefine open_batch;
  open_left := 0;
  next_batch := 0;
  batches_free := BATCHES;
  next_slot := 0;
  slots_free := SLOTS;

  undefine bank;
  for b : Bank do
    op_credit[b] := OPQ_DEPTH;
    lock_credit[b] := LOCK_DEPTH;
    stage_credit[b] := STAGE_SLOTS;
    bank[b].queued := 0;
    for s : Stripe do
      bank[b].lock[s].count := 0;
      bank[b].table[s] := 0;
    end;
    bank[b].mismatch := false;
    bank[b].held := false;
    bank[b].votes := 0;
    bank[b].bumps := 0;
    bank[b].staged := 0;
    bank[b].in_flight := 0;
    bank[b].credits := DRAIN_CREDITS;
    bank[b].drain_count := 0;
  end;

  undefine votes;
  undefine decisions;
  undefine drain_buffer;
  undefine accepts;
  undefine results;
  for b : Bank do
    votes[b].count := 0;
    decisions[b].count := 0;
    drain_buffer[b].count := 0;
    accepts[b].count := 0;
    results[b].count := 0;
    released[b] := 0;
  end;
  next_decision := 0;
  next_status := 0;

  undefine slot;
  for r : Slot do
    slot[r].live := false;
  end;
  stamp_next := 0;
  request_next := 0;

  undefine batch;
  for w : Batch do
    batch[w].live := false;
  end;
  for s : Stripe do
    reference[s] := 0;
    memory[s] := 0;
  end;
  undefine memory_batch;
end;

-- ---- Properties ------------------------------------------------------------
invariant "at most one batch holds a stripe"
  forall b : Bank do forall s : Stripe do
    forall i : 0..BATCHES-1 do forall j : 0..BATCHES-1 do
      i = j | i >= bank[b].lock[s].count | j >= bank[b].lock[s].count
      | bank[b].lock[s].entry[i].state != Held | bank[b].lock[s].entry[j].state != Held
    end end
  end end;

invariant "a stripe is held only in its own bank"
  forall b : Bank do forall s : Stripe do
    bank_of(s) = b | bank[b].lock[s].count = 0
  end end;

invariant "lock credits are conserved"
  forall b : Bank do lock_credit[b] + locks_in_use(b) = LOCK_DEPTH end;

invariant "op and staging credits are conserved"
  forall b : Bank do
    op_credit[b] + bank[b].queued = OPQ_DEPTH
    & stage_credit[b] + bank[b].staged = STAGE_SLOTS
  end;

invariant "versions settle to the serial order when idle"
  (exists w : Batch do batch[w].live end)
  | forall s : Stripe do
      bank[bank_of(s)].table[s] = reference[s] & memory[s] = reference[s]
    end;

