-- ============================================================================
-- occ_bank_pipeline.m : one bank's lock pipeline, cycle by cycle
-- ============================================================================

-- ---- Sizes -----------------------------------------------------------------
const
  STRIPES       : 3;
  BATCHES       : 2;
  SLOTS         : 1;
  VERSIONS      : 4;
  OPQ_DEPTH     : 16;
  LOCK_DEPTH    : 32;
  STAGE_SLOTS   : 64;
  DRAIN_CREDITS : 2;
  FLIT_OPS      : 7;
  BIG_READS     : 7;
  BIG_WRITES    : 8;
  LINES         : 8;
  STAGED        : 16;
  AHEAD         : 24;

  -- 1 counts a batch's lines for the ticket at its commit decision, 0 only
  -- once they are queued for drain after the last increment
  TICKET_AT_COMMIT : 1;

  -- 1 checks credits with the 15-operation batch beside one-line batches and
  -- reads of stripe 0, 0 checks the lock protocol on stripes 0 and 2 with the
  -- three-stripe batch
  CREDIT_RUN : 0;

  -- 1 lets the memory refuse writes in any cycle
  BACK_PRESSURE : 0;

type
  Stripe   : 0..STRIPES;
  Tracked     : 0..STRIPES-1;
  Batch    : 0..BATCHES-1;
  Slot     : 0..SLOTS-1;
  Version  : 0..VERSIONS-1;
  Offset   : 0..AHEAD;
  Line     : 0..1;
  Count    : 0..LINES;

  Program  : enum { Idle, Data, One, Modify, Three, Check, Big, Read, ReadTwo };
  OpKind   : enum { ReadLine, ReadSet, WriteLine };

  Op : record
    kind   : OpKind;
    batch  : Batch;
    slot   : Slot;
    stripe : Stripe;
    seen   : Version;
    line   : Line;
    last   : boolean;
  end;

  Flit : record
    ops   : array[0..FLIT_OPS-1] of Op;
    count : 0..FLIT_OPS;
  end;

  Lookup : record
    op       : Op;
    version  : Version;
    held     : boolean;
    wait     : boolean;
    ticket   : Offset;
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

  Stamp : record
    slot    : Slot;
    line    : Line;
    version : Version;
    held    : boolean;
    wait    : boolean;
    ticket  : Offset;
  end;

  EntryState : enum { Held, Draining };
  Entry : record
    batch   : Batch;
    state   : EntryState;
    write   : boolean;
    version : Version;
    lines   : 0..2;
  end;

  DrainLine : record
    batch   : Batch;
    stripe  : Stripe;
    version : Version;
    queued  : boolean;
  end;

  WriteBatch : record
    live         : boolean;
    program      : Program;
    stripe       : Tracked;
    seen_version : Version;
    flits        : 0..LINES + 1;
    lines        : Count;
    decided      : boolean;
    commit       : boolean;
    applied      : boolean;
    conflict     : boolean;
    accepted     : Count;
    new_version  : array[Tracked] of Version;
  end;

  ReadLineState : record
    stripe      : Tracked;
    stamped     : boolean;
    version     : Version;
    held        : boolean;
    wait        : boolean;
    ticket      : Offset;
    lag         : boolean;
    lag_version : Version;
  end;

  ReadSlot : record
    live       : boolean;
    lines      : 1..2;
    line       : array[Line] of ReadLineState;
    stamp_sent : boolean;
    requests   : 0..2;
  end;

-- ---- State -----------------------------------------------------------------
var
  -- ingress and spine
  open         : boolean;
  open_batch   : Batch;
  next_batch   : Batch;
  batches_free : 0..BATCHES;
  next_slot    : Slot;
  slots_free   : 0..SLOTS;
  op_credit    : 0..OPQ_DEPTH;
  lock_credit  : 0..LOCK_DEPTH;
  stage_credit : 0..STAGE_SLOTS;
  cr_op        : 0..FLIT_OPS;
  cr_lock      : 0..LOCK_DEPTH;
  cr_slot      : 0..SLOTS;
  spine        : Flit;
  bank_in      : Flit;

  -- bank
  queue        : array[0..OPQ_DEPTH-1] of Op;
  queued       : 0..OPQ_DEPTH;
  lock         : array[Tracked] of record entry : array[0..BATCHES-1] of Entry; count : 0..BATCHES; end;
  other_held   : array[Batch] of 0..BIG_READS + BIG_WRITES;
  other_write  : array[Batch] of 0..BIG_WRITES;
  other_drain  : 0..BATCHES * BIG_WRITES;
  table        : array[Tracked] of Version;
  lookup       : Lookup;
  result       : Lookup;
  result_vote  : Vote;
  mismatch     : boolean;
  held         : boolean;
  bump_queue   : array[0..BATCHES-1] of Batch;
  bumps        : 0..BATCHES;
  drain        : array[0..STAGED-1] of DrainLine;
  staged       : 0..STAGED;
  drain_ahead  : Offset;
  drain_out    : DrainLine;
  drain_credit : 0..DRAIN_CREDITS;
  sent         : array[0..DRAIN_CREDITS] of DrainLine;
  in_flight    : 0..DRAIN_CREDITS+1;
  accept_in    : boolean;
  release_next : boolean;
  release_out  : boolean;

  -- top: sequencer, drain, response
  vote_in      : Vote;
  decision     : Decision;
  decision_in  : Decision;
  next_decision : Batch;
  next_status  : Batch;
  gather       : array[0..DRAIN_CREDITS-1] of DrainLine;
  gathered     : 0..DRAIN_CREDITS;
  credit_back  : boolean;
  stamp_in     : Stamp;
  release_in   : boolean;
  slot         : array[Slot] of ReadSlot;
  stamp_next   : Slot;
  request_next : Slot;

  -- reference
  batch        : array[Batch] of WriteBatch;
  reference    : array[Tracked] of Version;
  memory       : array[Tracked] of Version;
  memory_batch : array[Tracked] of Batch;

-- ---- Helpers ---------------------------------------------------------------
function current_version(s : Tracked) : Version;
begin
  if lock[s].count > 0 then
    return lock[s].entry[lock[s].count - 1].version;
  end;
  return table[s];
end;

function held_by(s : Tracked; owner : Batch) : boolean;
begin
  return exists i : 0..BATCHES-1 do
    i < lock[s].count & lock[s].entry[i].state = Held & lock[s].entry[i].batch = owner
  end;
end;

function held_by_other(s : Tracked; owner : Batch) : boolean;
begin
  return exists i : 0..BATCHES-1 do
    i < lock[s].count & lock[s].entry[i].state = Held & lock[s].entry[i].batch != owner
  end;
end;

function any_held(s : Tracked) : boolean;
begin
  return exists i : 0..BATCHES-1 do i < lock[s].count & lock[s].entry[i].state = Held end;
end;

function any_draining(s : Tracked) : boolean;
begin
  return exists i : 0..BATCHES-1 do i < lock[s].count & lock[s].entry[i].state = Draining end;
end;

function is_write(op : Op) : boolean;
begin
  return op.kind = ReadSet | op.kind = WriteLine;
end;

function locks_in_use() : 0..LOCK_DEPTH * 2;
var n : 0..LOCK_DEPTH * 2;
begin
  n := other_drain;
  for w : Batch do
    n := n + other_held[w];
  end;
  for s : Tracked do
    n := n + lock[s].count;
  end;
  for i := 0 to OPQ_DEPTH - 1 do
    if i < queued then
      if is_write(queue[i]) then n := n + 1; end;
    end;
  end;
  for i := 0 to FLIT_OPS - 1 do
    if i < bank_in.count then
      if is_write(bank_in.ops[i]) then n := n + 1; end;
    end;
    if i < spine.count then
      if is_write(spine.ops[i]) then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure remove_entry(s : Tracked; i : 0..BATCHES-1);
begin
  for j := 0 to BATCHES - 2 do
    if j >= i & j + 1 < lock[s].count then
      lock[s].entry[j] := lock[s].entry[j + 1];
    end;
  end;
  undefine lock[s].entry[lock[s].count - 1];
  lock[s].count := lock[s].count - 1;
  cr_lock := cr_lock + 1;
end;

procedure add_op(var f : Flit; kind : OpKind; w : Batch; s : Stripe; seen : Version; last : boolean);
begin
  undefine f.ops[f.count];
  f.ops[f.count].kind := kind;
  f.ops[f.count].batch := w;
  f.ops[f.count].stripe := s;
  if kind = ReadSet then
    f.ops[f.count].seen := seen;
  end;
  f.ops[f.count].last := last;
  f.count := f.count + 1;
end;

procedure add_read(var f : Flit; r : Slot; i : Line; s : Tracked);
begin
  undefine f.ops[f.count];
  f.ops[f.count].kind := ReadLine;
  f.ops[f.count].slot := r;
  f.ops[f.count].line := i;
  f.ops[f.count].stripe := s;
  f.ops[f.count].last := false;
  f.count := f.count + 1;
end;

function flit_ops(f : Flit) : 0..FLIT_OPS;
begin
  return f.count;
end;

function flit_locks(f : Flit) : 0..FLIT_OPS;
var n : 0..FLIT_OPS;
begin
  n := 0;
  for i := 0 to FLIT_OPS - 1 do
    if i < f.count then
      if is_write(f.ops[i]) then n := n + 1; end;
    end;
  end;
  return n;
end;

function flit_lines(f : Flit) : 0..1;
begin
  return (exists i : 0..FLIT_OPS-1 do i < f.count & f.ops[i].kind = WriteLine end) ? 1 : 0;
end;

-- Next flit of the open write batch.
procedure data_flit(var f : Flit);
begin
  alias w : batch[open_batch] do
    switch w.program
    case One, Modify:
      add_op(f, WriteLine, open_batch, w.stripe, 0, true);
    case Three:
      add_op(f, WriteLine, open_batch, w.flits - 1, 0, w.flits = 3);
    case Big:
      add_op(f, WriteLine, open_batch, STRIPES, 0, w.flits = BIG_WRITES);
    else
      error "data flit for a batch without data";
    end;
    w.flits := w.flits + 1;
    if f.ops[0].last then
      open := false;
      undefine open_batch;
    end;
  end;
end;

-- Versions are kept relative to the memory's version of each stripe, so that
-- states that differ only by a count of past commits are one state.
procedure shift(var v : Version; d : Version);
begin
  if !isundefined(v) then
    v := (v + VERSIONS - d) % VERSIONS;
  end;
end;

procedure shift_op(var op : Op; t : Tracked; d : Version);
begin
  if !isundefined(op.kind) then
    if op.kind = ReadSet & op.stripe = t then
      shift(op.seen, d);
    end;
  end;
end;

procedure shift_line(var line : DrainLine; t : Tracked; d : Version);
begin
  if !isundefined(line.stripe) then
    if line.stripe = t then
      shift(line.version, d);
    end;
  end;
end;

procedure normalise(t : Tracked);
var d : Version;
begin
  d := memory[t];
  shift(memory[t], d);
  shift(table[t], d);
  shift(reference[t], d);
  for i := 0 to BATCHES - 1 do
    if i < lock[t].count then
      shift(lock[t].entry[i].version, d);
    end;
  end;
  for w : Batch do
    if batch[w].live then
      shift(batch[w].new_version[t], d);
      if !isundefined(batch[w].stripe) then
        if batch[w].stripe = t then
          shift(batch[w].seen_version, d);
        end;
      end;
    end;
  end;
  for i := 0 to OPQ_DEPTH - 1 do
    shift_op(queue[i], t, d);
  end;
  for i := 0 to FLIT_OPS - 1 do
    shift_op(spine.ops[i], t, d);
    shift_op(bank_in.ops[i], t, d);
  end;
  shift_op(lookup.op, t, d);
  shift_op(result.op, t, d);
  if !isundefined(lookup.op.kind) then
    if lookup.op.stripe = t then shift(lookup.version, d); end;
  end;
  if !isundefined(result.op.kind) then
    if result.op.stripe = t then shift(result.version, d); end;
  end;
  if !isundefined(stamp_in.slot) then
    if slot[stamp_in.slot].line[stamp_in.line].stripe = t then shift(stamp_in.version, d); end;
  end;
  for r : Slot do
    for k : Line do
      if slot[r].live & k < slot[r].lines then
        if slot[r].line[k].stripe = t then
          shift(slot[r].line[k].version, d);
          shift(slot[r].line[k].lag_version, d);
        end;
      end;
    end;
  end;
  for j := 0 to STAGED - 1 do
    shift_line(drain[j], t, d);
  end;
  for j := 0 to DRAIN_CREDITS do
    shift_line(sent[j], t, d);
  end;
  for j := 0 to DRAIN_CREDITS - 1 do
    shift_line(gather[j], t, d);
  end;
  shift_line(drain_out, t, d);
end;

-- ---- One clock edge ----------------------------------------------------------
procedure clock(program : Program; s : Tracked; alternate : Tracked; stale : boolean; ready : boolean);
var op         : Op;
    have_op    : boolean;
    staging_write : boolean;
    line       : DrainLine;
    vote       : Vote;
    stamp      : Stamp;
    bumped     : boolean;
    found      : boolean;
    commit     : boolean;
    matched    : boolean;
    lines      : Count;
    f          : Flit;
    w          : Batch;
    i          : 0..STAGED;
    applying   : Decision;
    accept_next : boolean;
begin
  applying := decision_in;

  -- ---- response: read request from registered state
  alias r : slot[request_next] do
    if r.live & r.requests < r.lines then
      alias l : r.line[r.requests] do
        if l.stamped & (!l.wait | l.ticket = 0) then
          assert l.held | !l.lag "read request would return data older than its stamp";
          r.requests := r.requests + 1;
          if r.requests = r.lines then
            if r.stamp_sent then
              undefine slot[request_next];
              slot[request_next].live := false;
              cr_slot := cr_slot + 1;
            end;
            request_next := (request_next + 1) % SLOTS;
          end;
        end;
      end;
    end;
  end;

  -- ---- response: stamp and release inputs
  if !isundefined(stamp_in.slot) then
    alias l : slot[stamp_in.slot].line[stamp_in.line] do
      if !slot[stamp_in.slot].live | stamp_in.line >= slot[stamp_in.slot].lines | l.stamped then
        error "stamp for a line that does not expect one";
      end;
      l.stamped := true;
      l.version := stamp_in.version;
      l.held := stamp_in.held;
      l.wait := stamp_in.wait;
      if stamp_in.wait then
        assert stamp_in.ticket > 0 "release counted before the stamp that waits for it";
        l.ticket := stamp_in.ticket;
      end;
    end;
  end;
  if release_in then
    assert drain_ahead > 0 "release without a counted line";
    drain_ahead := drain_ahead - 1;
    for r : Slot do
      for k : Line do
        if slot[r].live & k < slot[r].lines then
          if slot[r].line[k].stamped then
            if slot[r].line[k].wait & slot[r].line[k].ticket > 0 then
              slot[r].line[k].ticket := slot[r].line[k].ticket - 1;
            end;
          end;
        end;
      end;
    end;
    if !isundefined(lookup.op.kind) then
      if lookup.wait & lookup.ticket > 0 then lookup.ticket := lookup.ticket - 1; end;
    end;
    if !isundefined(result.op.kind) then
      if result.wait & result.ticket > 0 then result.ticket := result.ticket - 1; end;
    end;
  end;
  release_in := release_out;
  release_out := release_next;
  release_next := false;

  -- ---- response: stamp flit
  alias r : slot[stamp_next] do
    if r.live & !r.stamp_sent
       & forall k : Line do k >= r.lines | r.line[k].stamped end then
      r.stamp_sent := true;
      if r.requests = r.lines then
        undefine slot[stamp_next];
        slot[stamp_next].live := false;
        cr_slot := cr_slot + 1;
      end;
      stamp_next := (stamp_next + 1) % SLOTS;
    end;
  end;

  -- ---- sequencer: status in batch order
  alias b : batch[next_status] do
    if b.live & b.decided & b.applied & (!b.commit | b.accepted = b.lines) then
      undefine batch[next_status];
      batch[next_status].live := false;
      next_status := (next_status + 1) % BATCHES;
      batches_free := batches_free + 1;
    end;
  end;

  -- ---- drain: memory write
  accept_next := false;
  if credit_back then
    drain_credit := drain_credit + 1;
    credit_back := false;
  end;
  if ready & gathered > 0 then
    line := gather[0];
    for j := 0 to DRAIN_CREDITS - 2 do
      if j + 1 < gathered then gather[j] := gather[j + 1]; end;
    end;
    undefine gather[gathered - 1];
    gathered := gathered - 1;
    credit_back := true;
    accept_next := true;
    batch[line.batch].accepted := batch[line.batch].accepted + 1;
    if line.stripe != STRIPES then
      if line.version = memory[line.stripe] then
        assert !isundefined(memory_batch[line.stripe]) & memory_batch[line.stripe] = line.batch
          "two batches wrote one version of a stripe";
      else
        assert line.version = (memory[line.stripe] + 1) % VERSIONS "lines of a stripe out of commit order";
      end;
      memory[line.stripe] := line.version;
      memory_batch[line.stripe] := line.batch;
      for r : Slot do
        for k : Line do
          if slot[r].live & k < slot[r].lines then
            if slot[r].line[k].stripe = line.stripe & !isundefined(slot[r].line[k].lag) then
              if slot[r].line[k].lag & slot[r].line[k].lag_version = line.version then
                slot[r].line[k].lag := false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  if !isundefined(drain_out.batch) then
    gather[gathered] := drain_out;
    gathered := gathered + 1;
    undefine drain_out;
  end;

  -- ---- bank: drain read from staging
  staging_write := exists k : 0..FLIT_OPS-1 do k < bank_in.count & bank_in.ops[k].kind = WriteLine end;
  if staged > 0 & !staging_write & drain_credit > 0 then
    if drain[0].queued then
      drain_out := drain[0];
      sent[in_flight] := drain[0];
      in_flight := in_flight + 1;
      for j := 0 to STAGED - 2 do
        if j + 1 < staged then drain[j] := drain[j + 1]; end;
      end;
      undefine drain[staged - 1];
      staged := staged - 1;
      drain_credit := drain_credit - 1;
      stage_credit := stage_credit + 1;
    end;
  end;

  -- ---- bank: increment, one stripe per cycle; a lookup in this cycle sees it
  if bumps > 0 then
    w := bump_queue[0];
    bumped := false;
    for t : Tracked do
      if !bumped then
        for k := 0 to BATCHES - 1 do
          if !bumped & k < lock[t].count then
            alias e : lock[t].entry[k] do
              if e.state = Held & e.batch = w then
                bumped := true;
                e.version := (e.version + 1) % VERSIONS;
                e.state := Draining;
                e.lines := 0;
                for j := 0 to STAGED - 1 do
                  if j < staged then
                    if drain[j].batch = w & drain[j].stripe = t & !drain[j].queued then
                      e.lines := e.lines + 1;
                      drain[j].version := e.version;
                    end;
                  end;
                end;
                assert e.version = batch[w].new_version[t] "lost or doubled increment";
                table[t] := e.version;
              end;
            end;
          end;
        end;
      end;
    end;
    if !bumped & other_write[w] > 0 then
      bumped := true;
      other_write[w] := other_write[w] - 1;
      other_held[w] := other_held[w] - 1;
      other_drain := other_drain + 1;
    end;
    if !(exists t : Tracked do held_by(t, w) end) & other_write[w] = 0 then
      for j := 0 to STAGED - 1 do
        if j < staged then
          if drain[j].batch = w & !drain[j].queued then
            drain[j].queued := true;
            if TICKET_AT_COMMIT = 0 then
              drain_ahead := drain_ahead + 1;
            end;
          end;
        end;
      end;
      for j := 0 to BATCHES - 2 do
        if j + 1 < bumps then bump_queue[j] := bump_queue[j + 1]; end;
      end;
      undefine bump_queue[bumps - 1];
      bumps := bumps - 1;
    end;
  end;

  -- ---- sequencer: vote, decision and its way back to the bank
  decision_in := decision;
  undefine decision;
  if !isundefined(vote_in.batch) then
    w := vote_in.batch;
    assert w = next_decision "vote for a batch out of order";
    commit := !vote_in.mismatch & !vote_in.held;
    alias b : batch[w] do
      matched := b.program != Modify & b.program != Check | b.seen_version = reference[b.stripe];
      assert !commit | !b.conflict "commit with a stripe held by another batch";
      assert !commit | matched "commit on a stale read set";
      assert commit | vote_in.held | !matched "abort on a current read set without a held stripe";
      b.decided := true;
      b.commit := commit;
      if commit then
        for t : Tracked do
          if b.program = Three | (b.program = One | b.program = Modify) & b.stripe = t then
            reference[t] := (reference[t] + 1) % VERSIONS;
            b.new_version[t] := reference[t];
          end;
        end;
      end;
    end;
    decision.batch := w;
    decision.commit := commit;
    next_decision := (next_decision + 1) % BATCHES;
  end;

  vote_in := result_vote;

  -- ---- bank: result to the response unit
  undefine stamp_in;
  if !isundefined(result.op.kind) then
    if result.op.kind = ReadLine then
      stamp_in.slot := result.op.slot;
      stamp_in.line := result.op.line;
      stamp_in.version := result.version;
      stamp_in.held := result.held;
      stamp_in.wait := result.wait;
      if result.wait then stamp_in.ticket := result.ticket; end;
    end;
  end;

  -- ---- bank: stage 5, version compare, vote and result
  undefine result;
  undefine result_vote;
  if !isundefined(lookup.op.kind) then
    result := lookup;
    op := lookup.op;
    if op.kind != ReadLine then
      if lookup.held then held := true; end;
      if op.kind = ReadSet & op.stripe != STRIPES then
        if op.seen != lookup.version then mismatch := true; end;
      end;
      if op.last then
        result_vote.batch := op.batch;
        result_vote.mismatch := mismatch;
        result_vote.held := held;
        mismatch := false;
        held := false;
      end;
    end;
  end;

  -- ---- bank: stage 4, lock match and install
  undefine lookup;
  have_op := false;
  if queued > 0 then
    op := queue[0];
    for j := 0 to OPQ_DEPTH - 2 do
      if j + 1 < queued then queue[j] := queue[j + 1]; end;
    end;
    undefine queue[queued - 1];
    queued := queued - 1;
    have_op := true;
    for k := 0 to FLIT_OPS - 1 do
      if k < bank_in.count then
        queue[queued] := bank_in.ops[k];
        queued := queued + 1;
      end;
    end;
  elsif bank_in.count > 0 then
    op := bank_in.ops[0];
    have_op := true;
    for k := 1 to FLIT_OPS - 1 do
      if k < bank_in.count then
        queue[queued] := bank_in.ops[k];
        queued := queued + 1;
      end;
    end;
  end;
  for k := 0 to FLIT_OPS - 1 do
    if k < bank_in.count then
      if bank_in.ops[k].kind = WriteLine then
        drain[staged].batch := bank_in.ops[k].batch;
        drain[staged].stripe := bank_in.ops[k].stripe;
        drain[staged].queued := false;
        staged := staged + 1;
      end;
    end;
  end;

  if have_op then
    cr_op := cr_op + 1;
    lookup.op := op;
    lookup.held := false;
    lookup.wait := false;
    if op.stripe = STRIPES then
      lookup.version := 0;
      if is_write(op) then
        other_held[op.batch] := other_held[op.batch] + 1;
        if op.kind = WriteLine then
          other_write[op.batch] := other_write[op.batch] + 1;
        end;
      end;
    elsif op.kind = ReadLine then
      lookup.version := current_version(op.stripe);
      lookup.held := any_held(op.stripe);
      lookup.wait := any_draining(op.stripe);
      if lookup.wait then lookup.ticket := drain_ahead; end;
      slot[op.slot].line[op.line].lag := lookup.version != memory[op.stripe];
      slot[op.slot].line[op.line].lag_version := lookup.version;
    else
      lookup.version := current_version(op.stripe);
      if held_by_other(op.stripe, op.batch) then
        lookup.held := true;
        batch[op.batch].conflict := true;
        cr_lock := cr_lock + 1;
      elsif held_by(op.stripe, op.batch) then
        for k := 0 to BATCHES - 1 do
          if k < lock[op.stripe].count then
            if lock[op.stripe].entry[k].state = Held & lock[op.stripe].entry[k].batch = op.batch
               & op.kind = WriteLine then
              lock[op.stripe].entry[k].write := true;
            end;
          end;
        end;
        cr_lock := cr_lock + 1;
      else
        alias l : lock[op.stripe] do
          assert l.count < BATCHES "lock list overflow";
          l.entry[l.count].batch := op.batch;
          l.entry[l.count].state := Held;
          l.entry[l.count].write := op.kind = WriteLine;
          l.entry[l.count].version := lookup.version;
          l.entry[l.count].lines := 0;
          l.count := l.count + 1;
        end;
      end;
    end;
  end;

  -- ---- bank: acceptance frees the draining entry after this cycle's lookup
  if accept_in then
    line := sent[0];
    for j := 0 to DRAIN_CREDITS - 1 do
      if j + 1 < in_flight then sent[j] := sent[j + 1]; end;
    end;
    undefine sent[in_flight - 1];
    in_flight := in_flight - 1;
    if line.stripe = STRIPES then
      other_drain := other_drain - 1;
      cr_lock := cr_lock + 1;
    else
      found := false;
      for k := 0 to BATCHES - 1 do
        if !found & k < lock[line.stripe].count then
          if lock[line.stripe].entry[k].state = Draining & lock[line.stripe].entry[k].batch = line.batch then
            found := true;
            lock[line.stripe].entry[k].lines := lock[line.stripe].entry[k].lines - 1;
            if lock[line.stripe].entry[k].lines = 0 then
              assert k = 0 "draining entry freed out of commit order";
              remove_entry(line.stripe, k);
            end;
          end;
        end;
      end;
      assert found "acceptance without a draining entry";
    end;
    release_next := true;
  end;

  accept_in := accept_next;

  -- ---- bank: apply the decision at the bank input
  if !isundefined(applying.batch) then
    w := applying.batch;
    batch[w].applied := true;
    for t : Tracked do
      i := 0;
      while i < lock[t].count do
        if lock[t].entry[i].state = Held & lock[t].entry[i].batch = w
           & (!applying.commit | !lock[t].entry[i].write) then
          remove_entry(t, i);
        else
          i := i + 1;
        end;
      end;
    end;
    lines := 0;
    i := 0;
    while i < staged do
      if drain[i].batch = w & !drain[i].queued then
        if applying.commit then
          lines := lines + 1;
          i := i + 1;
        else
          for j := 0 to STAGED - 2 do
            if j >= i & j + 1 < staged then drain[j] := drain[j + 1]; end;
          end;
          undefine drain[staged - 1];
          staged := staged - 1;
          stage_credit := stage_credit + 1;
        end;
      else
        i := i + 1;
      end;
    end;
    if applying.commit then
      cr_lock := cr_lock + other_held[w] - other_write[w];
      other_held[w] := other_write[w];
      if TICKET_AT_COMMIT = 1 then
        drain_ahead := drain_ahead + lines;
      end;
      if (exists t : Tracked do held_by(t, w) end) | other_write[w] > 0 then
        bump_queue[bumps] := w;
        bumps := bumps + 1;
      end;
    else
      cr_lock := cr_lock + other_held[w];
      other_held[w] := 0;
      other_write[w] := 0;
    end;
  end;

  -- ---- ingress credits and the spine
  op_credit := op_credit + cr_op;
  lock_credit := lock_credit + cr_lock;
  slots_free := slots_free + cr_slot;
  cr_op := 0;
  cr_lock := 0;
  cr_slot := 0;

  bank_in := spine;
  undefine spine;
  spine.count := 0;

  undefine f;
  f.count := 0;
  switch program
  case Idle:
  case Data:
    data_flit(f);
  case One, Modify, Three, Check, Big:
    w := next_batch;
    undefine batch[w];
    batch[w].live := true;
    batch[w].program := program;
    batch[w].flits := 1;
    batch[w].decided := false;
    batch[w].applied := false;
    batch[w].conflict := false;
    batch[w].accepted := 0;
    batch[w].lines := (program = Three ? 3 : (program = Big ? BIG_WRITES : (program = Check ? 0 : 1)));
    if program = One | program = Modify | program = Check then
      batch[w].stripe := s;
    end;
    if program = Modify | program = Check then
      batch[w].seen_version := stale ? (reference[s] + VERSIONS - 1) % VERSIONS : reference[s];
      add_op(f, ReadSet, w, s, batch[w].seen_version, program = Check);
    end;
    if program = Big then
      for k := 0 to BIG_READS - 1 do
        add_op(f, ReadSet, w, STRIPES, 0, false);
      end;
    end;
    if program != Check then
      open := true;
      open_batch := w;
    end;
    next_batch := (next_batch + 1) % BATCHES;
    batches_free := batches_free - 1;
  case Read, ReadTwo:
    alias r : slot[next_slot] do
      undefine r;
      r.live := true;
      r.lines := program = Read ? 1 : 2;
      r.stamp_sent := false;
      r.requests := 0;
      r.line[0].stripe := s;
      r.line[0].stamped := false;
      add_read(f, next_slot, 0, s);
      if program = ReadTwo then
        r.line[1].stripe := alternate;
        r.line[1].stamped := false;
        add_read(f, next_slot, 1, alternate);
      end;
    end;
    next_slot := (next_slot + 1) % SLOTS;
    slots_free := slots_free - 1;
  end;
  assert flit_ops(f) <= op_credit & flit_locks(f) <= lock_credit & flit_lines(f) <= stage_credit
    "flit sent without its credits";
  op_credit := op_credit - flit_ops(f);
  lock_credit := lock_credit - flit_locks(f);
  stage_credit := stage_credit - flit_lines(f);
  spine := f;

  for t : Tracked do
    normalise(t);
  end;
end;

-- Credits that the next flit of a program needs in this bank.
function ops_needed(program : Program) : 0..FLIT_OPS;
begin
  switch program
  case Idle, One, Three: return 0;
  case Modify, Check: return 1;
  case Big: return BIG_READS;
  case Read: return 1;
  case ReadTwo: return 2;
  case Data: return 1;
  end;
  return 0;
end;

function locks_needed(program : Program) : 0..FLIT_OPS;
begin
  switch program
  case Modify, Check, Data: return 1;
  case Big: return BIG_READS;
  else return 0;
  end;
end;

-- ---- Rules -------------------------------------------------------------------
ruleset program : Program; s : Tracked; alternate : Tracked; stale : boolean; ready : boolean do
  rule "clock"
    (ready | BACK_PRESSURE = 1)
    & (program = Modify | program = Check | !stale)
    & (program = One | program = Modify | program = Check | program = Read | program = ReadTwo | s = 0)
    & (program = ReadTwo & alternate != s | program != ReadTwo & alternate = 0)
    & (program != ReadTwo & program != Check)
    & (CREDIT_RUN = 1
       ? (program = Idle | program = Data | program = Big | program = One | program = Read) & s = 0
       : program != Big & (program = Modify | !stale) & (program = One | program = Read ? s != 1 : (program = Modify ? s = 2 : s = 0)))
    & (program = Data) = open
    & (program = Idle | program = Data
       | (program = Read | program = ReadTwo) & slots_free > 0
       | program != Read & program != ReadTwo & batches_free > 0)
    & ops_needed(program) <= op_credit
    & locks_needed(program) <= lock_credit
    & (program != Data | stage_credit > 0)
  ==>
  begin
    clock(program, s, alternate, stale, ready);
  end;

  rule "clock while open"
    open & program = Idle & s = 0 & alternate = 0 & !stale & (ready | BACK_PRESSURE = 1)
  ==>
  begin
    clock(Idle, s, alternate, stale, ready);
  end;
end;

-- ---- Start -----------------------------------------------------------------
startstate
begin
  open := false;
  undefine open_batch;
  next_batch := 0;
  batches_free := BATCHES;
  next_slot := 0;
  slots_free := SLOTS;
  op_credit := OPQ_DEPTH;
  lock_credit := LOCK_DEPTH;
  stage_credit := STAGE_SLOTS;
  cr_op := 0;
  cr_lock := 0;
  cr_slot := 0;
  undefine spine;
  spine.count := 0;
  undefine bank_in;
  bank_in.count := 0;

  undefine queue;
  queued := 0;
  undefine lock;
  for t : Tracked do
    lock[t].count := 0;
    table[t] := 0;
    reference[t] := 0;
    memory[t] := 0;
  end;
  for w : Batch do
    other_held[w] := 0;
    other_write[w] := 0;
  end;
  other_drain := 0;
  undefine lookup;
  undefine result;
  mismatch := false;
  held := false;
  undefine bump_queue;
  bumps := 0;
  undefine drain;
  staged := 0;
  drain_ahead := 0;
  undefine drain_out;
  drain_credit := DRAIN_CREDITS;
  undefine sent;
  in_flight := 0;
  accept_in := false;
  release_next := false;
  release_out := false;
  undefine result_vote;

  undefine vote_in;
  undefine decision;
  undefine decision_in;
  next_decision := 0;
  next_status := 0;
  undefine gather;
  gathered := 0;
  credit_back := false;
  undefine stamp_in;
  release_in := false;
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
  undefine memory_batch;
end;

-- ---- Properties ------------------------------------------------------------
invariant "at most one batch holds a stripe"
  forall t : Tracked do
    forall i : 0..BATCHES-1 do forall j : 0..BATCHES-1 do
      i = j | i >= lock[t].count | j >= lock[t].count
      | lock[t].entry[i].state != Held | lock[t].entry[j].state != Held
    end end
  end;

invariant "lock credits are conserved"
  lock_credit + cr_lock + locks_in_use() = LOCK_DEPTH;

invariant "op queue credits are conserved"
  op_credit + cr_op + queued + bank_in.count + spine.count = OPQ_DEPTH;

invariant "versions settle to the serial order when idle"
  (exists w : Batch do batch[w].live end)
  | forall t : Tracked do table[t] = reference[t] & memory[t] = reference[t] end;

