const
  REGS: 3;
  SLOTS: 2;
  BANKS: 2;
  OPS: 3;                               -- in-flight table
  DEPTH: 2;                             -- collector and S queue depth
  WRITE_DEPTH: 2;                       -- result write queue, at most DEPTH
  VERSIONS: 4;
  MIN_SLOTS: 1;                         -- shortest op issued
  OWN_PENDING: 0;                       -- arith streams ignore pending bits: 0 never, 1 of their own op, 2 also of the op behind it,
                                        -- 3 of their own op, with an arith op's bits set when the engine takes it,
                                        -- 4 the lane as built (op queue, per-stream start, bits set after promotion)
  ROUTED: true;                         -- with 4, an arith op may take C through the S engine (routed B)
  LANE_DEPTH: 2;                        -- with 4, lane op queue and S job queue
  ISSUE_DEPTH: 2;                       -- with 4, ops between next-op register and last pipe issue
  STORE_WAITS: true;                    -- with 4, a store leaves the lane queue only with the next-op register empty
  ARITH_ORDER: true;                    -- with 4, no WAW or WAR between two arith ops at dispatch, the lane orders them
  PROMOTE_WAITS: true;                  -- with ARITH_ORDER, an op is promoted only once no older arith op of the lane
                                        -- still has to write its vd
  OWN_AFTER_PROMOTE: true;              -- with ARITH_ORDER, a stream waits on its own op's vd until the op is promoted
  WRITE_WAITS: true;                    -- with ARITH_ORDER, a result leaves the write queue only once its op's bits are set
  BUILT: OWN_PENDING = 4;

type
  reg_t: 0..REGS-1;
  slot_t: 0..SLOTS-1;
  nslots_t: 1..SLOTS;
  issue_slots_t: MIN_SLOTS..SLOTS;
  walk_t: 0..SLOTS;
  bank_t: 0..BANKS-1;
  id_t: 0..OPS-1;
  writer_t: -1..OPS-1;
  ver_t: 0..VERSIONS-1;
  found_t: -1..VERSIONS-1;
  queue_t: 0..DEPTH-1;
  kind_t: enum { ARITH, LOAD, STORE };
  lane_t: 0..LANE_DEPTH-1;

  op_r: record                          -- in-flight table entry, or the issue queue head
    valid: boolean;
    kind: kind_t;
    vd: reg_t;                          -- store: source
    va: reg_t;
    vc: reg_t;
    nslots: nslots_t;
    routed: boolean;                    -- C comes through the S engine
    expect_a: array [slot_t] of ver_t;  -- store: version of vd each slot must read
    expect_c: array [slot_t] of ver_t;
    version: array [slot_t] of ver_t;   -- version each written slot carries
    sent: walk_t;                       -- load words sent to the lane
  end;

  word_r: record                        -- a slot of an op on its way
    valid: boolean;
    id: id_t;
    slot: slot_t;
  end;

  queue_r: array [queue_t] of word_r;

  engine_r: record
    valid: boolean;
    id: id_t;
    walk_a: walk_t;                     -- S engine uses walk_a
    walk_c: walk_t;
  end;

  stream_r: record
    valid: boolean;
    id: id_t;
    walk: walk_t;
  end;

  job_r: record
    valid: boolean;
    id: id_t;
  end;

  jobs_r: array [lane_t] of job_r;

var
  head: op_r;                           -- issue queue head
  table: array [id_t] of op_r;
  program_version: array [reg_t] of array [slot_t] of ver_t;
  bank: array [reg_t] of array [slot_t] of ver_t;
  pending: array [reg_t] of array [slot_t] of boolean;

  arith: engine_r;
  arith_next: engine_r;
  store: engine_r;
  store_next: engine_r;
  read_a: word_r;                       -- bank reads landing at the next edge
  read_c: word_r;
  read_s: word_r;
  collect_a: queue_r;
  collect_c: queue_r;
  stage: word_r;                        -- pipe, M1 to M6 folded into one stage
  result: word_r;                       -- result register
  result_new: boolean;
  write_queue: queue_r;
  input: word_r;                        -- lane input register
  store_queue: queue_r;

  -- lane as built
  lane_queue: jobs_r;                   -- arith ops and stores in dispatch order
  next_op: job_r;                       -- next-op register
  started_a: boolean;
  started_c: boolean;
  stream_a: stream_r;
  stream_c: stream_r;
  stream_s: stream_r;
  s_jobs: jobs_r;
  issue_count: 0..ISSUE_DEPTH;
  promoted: job_r;                      -- its pending bits are set at the next edge
  staged: word_r;                       -- routed word between the register path and collector C

-- IDLE FIELDS

procedure ClearWord(var w: word_r);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearQueue(var q: queue_r);
begin
  for k: queue_t do
    ClearWord(q[k]);
  end;
end;

procedure ClearEngine(var e: engine_r);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearOp(var o: op_r);
begin
  undefine o;
  o.valid := false;
end;

procedure ClearStream(var s: stream_r);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearJob(var j: job_r);
begin
  undefine j;
  j.valid := false;
end;

function JobCount(q: jobs_r): 0..LANE_DEPTH;
var
  n: 0..LANE_DEPTH;
begin
  n := 0;
  for k: lane_t do
    if q[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure PushJob(var q: jobs_r; id: id_t);
var
  done: boolean;
begin
  done := false;
  for k: lane_t do
    if !done & !q[k].valid then
      q[k].valid := true;
      q[k].id := id;
      done := true;
    end;
  end;
  assert done "job queue overflow";
end;

procedure PopJob(var q: jobs_r);
begin
  for k: 0..LANE_DEPTH-2 do
    q[k] := q[k+1];
  end;
  ClearJob(q[LANE_DEPTH-1]);
end;

function Count(q: queue_r): 0..DEPTH;
var
  n: 0..DEPTH;
begin
  n := 0;
  for k: queue_t do
    if q[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure Push(var q: queue_r; w: word_r);
var
  done: boolean;
begin
  done := false;
  for k: queue_t do
    if !done & !q[k].valid then
      q[k] := w;
      done := true;
    end;
  end;
  assert done "queue overflow";
end;

procedure Pop(var q: queue_r);
begin
  for k: 0..DEPTH-2 do
    q[k] := q[k+1];
  end;
  ClearWord(q[DEPTH-1]);
end;

function Word(id: id_t; slot: slot_t): word_r;
var
  w: word_r;
begin
  w.valid := true;
  w.id := id;
  w.slot := slot;
  return w;
end;

function Next(v: ver_t): ver_t;
begin
  return (v + 1) % VERSIONS;
end;

function BankOf(v: reg_t; p: slot_t): bank_t;
begin
  return (v + p) % BANKS;
end;

function Writes(k: kind_t): boolean;
begin
  return k = ARITH | k = LOAD;
end;

-- A routed op's C is read by the S engine.
function SReg(id: id_t): reg_t;
begin
  if table[id].kind = STORE then
    return table[id].vd;
  end;
  return table[id].vc;
end;

function SExpect(id: id_t; p: slot_t): ver_t;
begin
  if table[id].kind = STORE then
    return table[id].expect_a[p];
  end;
  return table[id].expect_c[p];
end;

function SSelf(id: id_t): boolean;
begin
  return table[id].kind = ARITH & table[id].vc = table[id].vd;
end;

-- in-flight writer of a register
function Writer(v: reg_t): writer_t;
begin
  for i: id_t do
    if table[i].valid & Writes(table[i].kind) & table[i].vd = v then
      return i;
    end;
  end;
  return -1;
end;

function InLaneQueue(id: id_t): boolean;
begin
  return exists k: lane_t do lane_queue[k].valid & lane_queue[k].id = id end;
end;

function Promoted(id: id_t): boolean;
begin
  return !InLaneQueue(id) & !(next_op.valid & next_op.id = id);
end;

-- bits of the op promoted at the last edge are set at the coming one
function BitsSet(id: id_t): boolean;
begin
  return Promoted(id) & !(promoted.valid & promoted.id = id);
end;

-- an arith op that entered the lane ahead of this one and still has to write the same register
function OlderWriter(id: id_t): boolean;
begin
  return exists i: id_t do
    i != id & table[i].valid & table[i].kind = ARITH & table[i].vd = table[id].vd
    & !InLaneQueue(i) & !(next_op.valid & next_op.id = i)
  end;
end;

-- A stream may read its own op's destination with the bits set once they can only be the op's own.
function OwnExempt(id: id_t): boolean;
begin
  return !ARITH_ORDER | !OWN_AFTER_PROMOTE | Promoted(id);
end;

function TwoArithWriters(v: reg_t): boolean;
begin
  return exists i: id_t do exists j: id_t do
    i != j & table[i].valid & table[j].valid & table[i].kind = ARITH & table[j].kind = ARITH
    & table[i].vd = v & table[j].vd = v
  end end;
end;

-- BYPASS

function Holds(w: word_r; v: reg_t; p: slot_t): boolean;
begin
  return w.valid & table[w.id].vd = v & w.slot = p;
end;

-- version a bypass source offers for (v,p) this cycle, -1 if none
function Bypass(v: reg_t; p: slot_t): found_t;
var
  found: found_t;
  matches: 0..DEPTH+2;
begin
  found := -1;
  matches := 0;
  if result_new & Holds(result, v, p) then
    found := table[result.id].version[p];
    matches := matches + 1;
  end;
  for k: queue_t do
    if Holds(write_queue[k], v, p) then
      found := table[write_queue[k].id].version[p];
      matches := matches + 1;
    end;
  end;
  if Holds(input, v, p) then
    found := table[input.id].version[p];
    matches := matches + 1;
  end;
  assert matches <= 1 "two bypass sources hold one slot";
  return found;
end;

function Blocked(id: id_t; v: reg_t; p: slot_t; is_arith: boolean): boolean;
var
  w: writer_t;
begin
  if !pending[v][p] then
    return false;
  end;
  w := Writer(v);
  if is_arith & w >= 0 then
    if OWN_PENDING >= 1 & w = id then
      return false;
    end;
    if OWN_PENDING = 2 & arith_next.valid & w = arith_next.id then
      return false;
    end;
  end;
  return true;
end;

-- SCOREBOARD

function MayDispatch(): boolean;
begin
  if !head.valid | (forall i: id_t do table[i].valid end) then
    return false;
  end;
  if BUILT then
    if JobCount(lane_queue) = LANE_DEPTH then
      return false;
    end;
  else
    if head.kind = ARITH & arith_next.valid then
      return false;
    end;
    if head.kind = STORE & store_next.valid then
      return false;
    end;
  end;

  -- WAW
  for i: id_t do
    if table[i].valid & Writes(head.kind) & Writes(table[i].kind) & table[i].vd = head.vd
     & !(BUILT & ARITH_ORDER & head.kind = ARITH & table[i].kind = ARITH) then
      return false;
    end;
  end;

  -- WAR
  for i: id_t do
    if table[i].valid then
      if (head.kind = LOAD | (BUILT & !ARITH_ORDER & head.kind = ARITH)) & table[i].kind = ARITH
       & (table[i].va = head.vd | table[i].vc = head.vd) then
        return false;
      end;
      if Writes(head.kind) & table[i].kind = STORE & table[i].vd = head.vd then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure Dispatch();
var
  id: id_t;
  found: boolean;
  o: op_r;
begin
  found := false;
  for i: id_t do
    if !found & !table[i].valid then
      id := i;
      found := true;
    end;
  end;
  o := head;

  -- versions in program order
  for p: slot_t do
    if p < o.nslots then
      if o.kind = ARITH then
        o.expect_a[p] := program_version[o.va][p];
        o.expect_c[p] := program_version[o.vc][p];
      end;
      if o.kind = STORE then
        o.expect_a[p] := program_version[o.vd][p];
      end;
    end;
  end;
  for p: slot_t do
    if p < o.nslots & Writes(o.kind) then
      program_version[o.vd][p] := Next(program_version[o.vd][p]);
      o.version[p] := program_version[o.vd][p];
      if o.kind = LOAD | (OWN_PENDING != 3 & !BUILT) then
        pending[o.vd][p] := true;
      end;
    end;
  end;
  if o.kind = LOAD then
    o.sent := 0;
  end;
  table[id] := o;

  -- lane acceptance
  if BUILT then
    if o.kind != LOAD then
      PushJob(lane_queue, id);
    end;
  elsif o.kind = ARITH then
    arith_next.valid := true;
    arith_next.id := id;
    arith_next.walk_a := 0;
    arith_next.walk_c := 0;
  end;
  if o.kind = STORE & !BUILT then
    store_next.valid := true;
    store_next.id := id;
    store_next.walk_a := 0;
  end;
  ClearOp(head);
end;

-- Versions of a register slot are kept relative to the bank's, so that runs that differ only in
-- how many writes went before meet in one state.
procedure Rebase(v: reg_t; p: slot_t);
var
  d: ver_t;
begin
  d := bank[v][p];
  bank[v][p] := 0;
  program_version[v][p] := (program_version[v][p] + VERSIONS - d) % VERSIONS;
  for i: id_t do
    if table[i].valid & p < table[i].nslots then
      if Writes(table[i].kind) & table[i].vd = v then
        table[i].version[p] := (table[i].version[p] + VERSIONS - d) % VERSIONS;
      end;
      if table[i].kind = ARITH & table[i].va = v then
        table[i].expect_a[p] := (table[i].expect_a[p] + VERSIONS - d) % VERSIONS;
      end;
      if table[i].kind = ARITH & table[i].vc = v then
        table[i].expect_c[p] := (table[i].expect_c[p] + VERSIONS - d) % VERSIONS;
      end;
      if table[i].kind = STORE & table[i].vd = v then
        table[i].expect_a[p] := (table[i].expect_a[p] + VERSIONS - d) % VERSIONS;
      end;
    end;
  end;
end;

-- ONE CYCLE

procedure Cycle(load_choice: -1..OPS-1; st_ready: boolean);
var
  busy: array [bank_t] of boolean;
  write_reg: array [bank_t] of -1..REGS-1;   -- row written at this edge, per bank
  write_slot: array [bank_t] of slot_t;
  queue_writes: boolean;
  hold: boolean;
  issue: boolean;
  id: id_t;
  v: reg_t;
  p: slot_t;
  b: found_t;
  a_read: boolean;
  a_reg: reg_t;
  a_slot: slot_t;
  c_read: boolean;
  c_reg: reg_t;
  c_slot: slot_t;
  new_read_a: word_r;
  new_read_c: word_r;
  new_read_s: word_r;
  take_a: word_r;
  take_c: word_r;
  take_s: word_r;
  dispatch: boolean;
  w: word_r;
  op_done: boolean;
  was_next: boolean;
  s_room: boolean;
  promote: boolean;
  enter: boolean;
begin
  dispatch := MayDispatch();
  for k: bank_t do
    busy[k] := false;
    write_reg[k] := -1;
    undefine write_slot[k];
  end;

  -- bank writes: the load word always, a queued result when its bank is free
  if input.valid then
    v := table[input.id].vd;
    p := input.slot;
    write_reg[BankOf(v, p)] := v;
    write_slot[BankOf(v, p)] := p;
  end;
  queue_writes := false;
  if write_queue[0].valid then
    v := table[write_queue[0].id].vd;
    p := write_queue[0].slot;
    if write_reg[BankOf(v, p)] = -1
     & (!BUILT | !ARITH_ORDER | !WRITE_WAITS | BitsSet(write_queue[0].id)) then
      queue_writes := true;
      write_reg[BankOf(v, p)] := v;
      write_slot[BankOf(v, p)] := p;
    end;
  end;

  hold := result.valid & Count(write_queue) = WRITE_DEPTH & !queue_writes;

  -- A and C streams
  ClearWord(new_read_a);
  ClearWord(new_read_c);
  ClearWord(take_a);
  ClearWord(take_c);
  a_read := false;
  c_read := false;
  if BUILT then
    if stream_a.valid & Count(collect_a) + (read_a.valid ? 1 : 0) < DEPTH then
      id := stream_a.id;
      v := table[id].va;
      p := stream_a.walk;
      b := Bypass(v, p);
      if b >= 0 then
        assert b = table[id].expect_a[p] "operand A bypass has the wrong version";
        take_a := Word(id, p);
      elsif !pending[v][p] | (v = table[id].vd & OwnExempt(id)) then
        busy[BankOf(v, p)] := true;
        a_read := true;
        a_reg := v;
        a_slot := p;
        new_read_a := Word(id, p);
      end;
    end;
    if stream_c.valid & Count(collect_c) + (read_c.valid ? 1 : 0) < DEPTH then
      id := stream_c.id;
      v := table[id].vc;
      p := stream_c.walk;
      if !table[id].routed then
        b := Bypass(v, p);
        if b >= 0 then
          assert b = table[id].expect_c[p] "operand C bypass has the wrong version";
          take_c := Word(id, p);
        elsif !pending[v][p] | (v = table[id].vd & OwnExempt(id)) then
          if a_read & a_reg = v & a_slot = p then
            new_read_c := Word(id, p);
          elsif !busy[BankOf(v, p)] then
            busy[BankOf(v, p)] := true;
            c_read := true;
            c_reg := v;
            c_slot := p;
            new_read_c := Word(id, p);
          end;
        end;
      end;
    end;
  elsif arith.valid then
    id := arith.id;
    if arith.walk_a < table[id].nslots
     & Count(collect_a) + (read_a.valid ? 1 : 0) < DEPTH then
      v := table[id].va;
      p := arith.walk_a;
      b := Bypass(v, p);
      if b >= 0 then
        assert b = table[id].expect_a[p] "operand A bypass has the wrong version";
        take_a := Word(id, p);
      elsif !Blocked(id, v, p, true) then
        busy[BankOf(v, p)] := true;
        a_read := true;
        a_reg := v;
        a_slot := p;
        new_read_a := Word(id, p);
      end;
    end;
    if arith.walk_c < table[id].nslots
     & Count(collect_c) + (read_c.valid ? 1 : 0) < DEPTH then
      v := table[id].vc;
      p := arith.walk_c;
      b := Bypass(v, p);
      if b >= 0 then
        assert b = table[id].expect_c[p] "operand C bypass has the wrong version";
        take_c := Word(id, p);
      elsif !Blocked(id, v, p, true) then
        if a_read & a_reg = v & a_slot = p then
          new_read_c := Word(id, p);
        elsif !busy[BankOf(v, p)] then
          busy[BankOf(v, p)] := true;
          c_read := true;
          c_reg := v;
          c_slot := p;
          new_read_c := Word(id, p);
        end;
      end;
    end;
  end;

  -- S stream, lowest priority
  ClearWord(new_read_s);
  ClearWord(take_s);
  if BUILT then
    if stream_s.valid & Count(store_queue) + (read_s.valid ? 1 : 0) < DEPTH then
      id := stream_s.id;
      v := SReg(id);
      p := stream_s.walk;
      b := Bypass(v, p);
      if b >= 0 then
        assert table[id].kind != STORE | b = SExpect(id, p) "store bypass has the wrong version";
        assert table[id].kind = STORE | b = SExpect(id, p) "routed bypass has the wrong version";
        take_s := Word(id, p);
      elsif !pending[v][p] | (SSelf(id) & OwnExempt(id)) then
        if (a_read & a_reg = v & a_slot = p) | (c_read & c_reg = v & c_slot = p) then
          new_read_s := Word(id, p);
        elsif !busy[BankOf(v, p)] then
          busy[BankOf(v, p)] := true;
          new_read_s := Word(id, p);
        end;
      end;
    end;
  elsif store.valid then
    id := store.id;
    if store.walk_a < table[id].nslots
     & Count(store_queue) + (read_s.valid ? 1 : 0) < DEPTH then
      v := table[id].vd;
      p := store.walk_a;
      b := Bypass(v, p);
      if b >= 0 then
        assert b = table[id].expect_a[p] "store bypass has the wrong version";
        take_s := Word(id, p);
      elsif !Blocked(id, v, p, false) then
        if (a_read & a_reg = v & a_slot = p) | (c_read & c_reg = v & c_slot = p) then
          new_read_s := Word(id, p);
        elsif !busy[BankOf(v, p)] then
          busy[BankOf(v, p)] := true;
          new_read_s := Word(id, p);
        end;
      end;
    end;
  end;

  -- bank reads see the array before this edge's write, which must not be the same row
  if new_read_a.valid then
    v := table[new_read_a.id].va;
    p := new_read_a.slot;
    assert !(write_reg[BankOf(v, p)] = v & write_slot[BankOf(v, p)] = p) "read meets a write of the same row";
    assert bank[v][p] = table[new_read_a.id].expect_a[p] "operand A read has the wrong version";
  end;
  if new_read_c.valid then
    v := table[new_read_c.id].vc;
    p := new_read_c.slot;
    assert !(write_reg[BankOf(v, p)] = v & write_slot[BankOf(v, p)] = p) "read meets a write of the same row";
    assert bank[v][p] = table[new_read_c.id].expect_c[p] "operand C read has the wrong version";
  end;
  if new_read_s.valid then
    id := new_read_s.id;
    v := SReg(id);
    p := new_read_s.slot;
    assert !(write_reg[BankOf(v, p)] = v & write_slot[BankOf(v, p)] = p) "read meets a write of the same row";
    assert table[id].kind != STORE | bank[v][p] = SExpect(id, p) "store read has the wrong version";
    assert table[id].kind = STORE | bank[v][p] = SExpect(id, p) "routed read has the wrong version";
  end;
  if new_read_a.valid | take_a.valid then
    if BUILT then
      stream_a.walk := stream_a.walk + 1;
    else
      arith.walk_a := arith.walk_a + 1;
    end;
  end;
  if new_read_c.valid | take_c.valid then
    if BUILT then
      stream_c.walk := stream_c.walk + 1;
    else
      arith.walk_c := arith.walk_c + 1;
    end;
  end;
  if new_read_s.valid | take_s.valid then
    if BUILT then
      stream_s.walk := stream_s.walk + 1;
    else
      store.walk_a := store.walk_a + 1;
    end;
  end;

  -- bank writes
  if input.valid then
    w := input;
    v := table[w.id].vd;
    assert table[w.id].version[w.slot] = Next(bank[v][w.slot]) "load word written out of program order";
    bank[v][w.slot] := table[w.id].version[w.slot];
    pending[v][w.slot] := false;
    Rebase(v, w.slot);
    if w.slot = table[w.id].nslots - 1 then
      ClearOp(table[w.id]);
    end;
  end;
  if queue_writes then
    w := write_queue[0];
    v := table[w.id].vd;
    assert !BUILT | BitsSet(w.id) "result written before its op's pending bits are set";
    assert table[w.id].version[w.slot] = Next(bank[v][w.slot]) "result written out of program order";
    bank[v][w.slot] := table[w.id].version[w.slot];
    pending[v][w.slot] := false;
    Pop(write_queue);
    Rebase(v, w.slot);
    if w.slot = table[w.id].nslots - 1 then
      for k: slot_t do
        if k < table[w.id].nslots then
          assert bank[v][k] = table[w.id].version[k] "result lost";
        end;
      end;
      ClearOp(table[w.id]);
    end;
  end;

  -- pipe issue and pipe
  issue := collect_a[0].valid & collect_c[0].valid & !hold;
  op_done := issue & collect_a[0].slot = table[collect_a[0].id].nslots - 1;
  if !hold then
    if result.valid then
      assert Count(write_queue) < WRITE_DEPTH "result lost, write queue full";
      Push(write_queue, result);
    end;
    result := stage;
    result_new := stage.valid;
    if issue then
      assert collect_a[0].id = collect_c[0].id & collect_a[0].slot = collect_c[0].slot "operands of different slots issued together";
      stage := collect_a[0];
      Pop(collect_a);
      Pop(collect_c);
    else
      ClearWord(stage);
    end;
  else
    result_new := false;
  end;

  -- collectors fill: bank read first, it is the older slot
  if read_a.valid then
    Push(collect_a, read_a);
  end;
  if take_a.valid then
    Push(collect_a, take_a);
  end;
  if read_c.valid then
    Push(collect_c, read_c);
  end;
  if take_c.valid then
    Push(collect_c, take_c);
  end;
  if staged.valid then
    Push(collect_c, staged);
    stream_c.walk := stream_c.walk + 1;
    ClearWord(staged);
  end;
  if read_s.valid then
    Push(store_queue, read_s);
  end;
  read_a := new_read_a;
  read_c := new_read_c;

  -- store beats, and routed words through the register path once their C stream is routed
  if store_queue[0].valid & st_ready then
    w := store_queue[0];
    if table[w.id].kind = STORE then
      Pop(store_queue);
      if w.slot = table[w.id].nslots - 1 then
        ClearOp(table[w.id]);
      end;
    elsif stream_c.valid & stream_c.id = w.id & Count(collect_c) < DEPTH then
      Pop(store_queue);
      staged := w;
    end;
  end;
  if take_s.valid then
    Push(store_queue, take_s);
  end;
  read_s := new_read_s;

  -- lane input register
  if load_choice >= 0 then
    w := Word(load_choice, table[load_choice].sent);
    table[load_choice].sent := table[load_choice].sent + 1;
    input := w;
  else
    ClearWord(input);
  end;

  -- engines move on when their streams have read the last slot
  if BUILT then
    -- streams take the next op one by one, and the op is promoted once all have
    was_next := next_op.valid;
    s_room := !s_jobs[LANE_DEPTH-1].valid;
    if stream_a.valid & stream_a.walk = table[stream_a.id].nslots then
      ClearStream(stream_a);
    end;
    if stream_c.valid & stream_c.walk = table[stream_c.id].nslots then
      ClearStream(stream_c);
    end;
    if stream_s.valid & stream_s.walk = table[stream_s.id].nslots then
      ClearStream(stream_s);
    end;
    if next_op.valid & !started_a & !stream_a.valid then
      stream_a.valid := true;
      stream_a.id := next_op.id;
      stream_a.walk := 0;
      started_a := true;
    end;
    if next_op.valid & !started_c & !stream_c.valid then
      stream_c.valid := true;
      stream_c.id := next_op.id;
      stream_c.walk := 0;
      started_c := true;
    end;
    promote := next_op.valid & started_a & started_c
               & (!ARITH_ORDER | !PROMOTE_WAITS | !OlderWriter(next_op.id));

    -- pending bits of the op promoted one edge before
    if promoted.valid then
      for k: slot_t do
        if k < table[promoted.id].nslots then
          pending[table[promoted.id].vd][k] := true;
        end;
      end;
    end;
    promoted := next_op;
    if !promote then
      ClearJob(promoted);
    end;
    if promote then
      ClearJob(next_op);
      started_a := false;
      started_c := false;
    end;

    if !stream_s.valid & s_jobs[0].valid then
      stream_s.valid := true;
      stream_s.id := s_jobs[0].id;
      stream_s.walk := 0;
      PopJob(s_jobs);
    end;

    -- lane op queue head
    if op_done then
      issue_count := issue_count - 1;
    end;
    enter := false;
    if lane_queue[0].valid then
      id := lane_queue[0].id;
      if table[id].kind = ARITH then
        enter := (!was_next | promote)
                 & (issue_count < ISSUE_DEPTH)
                 & (!table[id].routed | s_room);
        if enter then
          next_op := lane_queue[0];
          issue_count := issue_count + 1;
          if table[id].routed then
            PushJob(s_jobs, id);
          end;
          PopJob(lane_queue);
        end;
      elsif s_room & (!was_next | !STORE_WAITS) then
        PushJob(s_jobs, id);
        PopJob(lane_queue);
      end;
    end;
  else
  if arith.valid then
    if arith.walk_a = table[arith.id].nslots & arith.walk_c = table[arith.id].nslots then
      ClearEngine(arith);
    end;
  end;
  if !arith.valid & arith_next.valid then
    arith := arith_next;
    ClearEngine(arith_next);
    if OWN_PENDING = 3 then
      for k: slot_t do
        if k < table[arith.id].nslots then
          pending[table[arith.id].vd][k] := true;
        end;
      end;
    end;
  end;
  if store.valid then
    if store.walk_a = table[store.id].nslots then
      ClearEngine(store);
    end;
  end;
  if !store.valid & store_next.valid then
    store := store_next;
    ClearEngine(store_next);
  end;
  end;

  if dispatch then
    Dispatch();
  end;
end;

-- INITIAL STATE

startstate "after reset"
begin
  ClearOp(head);
  for i: id_t do
    ClearOp(table[i]);
  end;
  for v: reg_t do
    for p: slot_t do
      program_version[v][p] := 0;
      bank[v][p] := 0;
      pending[v][p] := false;
    end;
  end;
  ClearEngine(arith);
  ClearEngine(arith_next);
  ClearEngine(store);
  ClearEngine(store_next);
  ClearWord(read_a);
  ClearWord(read_c);
  ClearWord(read_s);
  ClearQueue(collect_a);
  ClearQueue(collect_c);
  ClearWord(stage);
  ClearWord(result);
  result_new := false;
  ClearQueue(write_queue);
  ClearWord(input);
  ClearQueue(store_queue);
  for k: lane_t do
    ClearJob(lane_queue[k]);
    ClearJob(s_jobs[k]);
  end;
  ClearJob(next_op);
  started_a := false;
  started_c := false;
  ClearStream(stream_a);
  ClearStream(stream_c);
  ClearStream(stream_s);
  issue_count := 0;
  ClearJob(promoted);
  ClearWord(staged);
end;

-- CLOCK

-- The top may send the next word of any dispatched load; st_ready_i is free.
ruleset load_choice: -1..OPS-1 do
ruleset st_ready: boolean do
  rule "cycle"
    (load_choice = -1
     | (table[load_choice].valid
        & table[load_choice].kind = LOAD
        & table[load_choice].sent < table[load_choice].nslots))
    & (st_ready | store_queue[0].valid)
  ==>
    Cycle(load_choice, st_ready);
  end;
end;
end;

-- ISSUE LINK

ruleset vd: reg_t do
ruleset n: issue_slots_t do
  rule "issue VLOAD"
    !head.valid
  ==>
    head.valid := true;
    head.kind := LOAD;
    head.vd := vd;
    head.nslots := n;
    head.routed := false;
  end;

  rule "issue VSTORE"
    !head.valid
  ==>
    head.valid := true;
    head.kind := STORE;
    head.vd := vd;
    head.nslots := n;
    head.routed := false;
  end;

  ruleset va: reg_t do
  ruleset vc: reg_t do
  ruleset routed: boolean do
    rule "issue VMADD"
      !head.valid & (!routed | (BUILT & ROUTED))
    ==>
      head.valid := true;
      head.kind := ARITH;
      head.vd := vd;
      head.va := va;
      head.vc := vc;
      head.nslots := n;
      head.routed := routed;
    end;
  end;
  end;
  end;
end;
end;

-- PROPERTIES

invariant "a load is the only in-flight writer of its register"
  forall i: id_t do forall j: id_t do
    (i != j & table[i].valid & table[j].valid
     & Writes(table[i].kind) & Writes(table[j].kind) & table[i].vd = table[j].vd)
    -> (BUILT & ARITH_ORDER & table[i].kind = ARITH & table[j].kind = ARITH)
  end end;

-- CASES THE RUN MUST REACH

-- op and next slot of the A and C streams, -1 when idle
function AOp(): writer_t;
begin
  if BUILT then
    return stream_a.valid ? stream_a.id : -1;
  end;
  return (arith.valid & arith.walk_a < table[arith.id].nslots) ? arith.id : -1;
end;

function AWalk(): walk_t;
begin
  return BUILT ? stream_a.walk : arith.walk_a;
end;

function COp(): writer_t;
begin
  if BUILT then
    return (stream_c.valid & !table[stream_c.id].routed) ? stream_c.id : -1;
  end;
  return (arith.valid & arith.walk_c < table[arith.id].nslots) ? arith.id : -1;
end;

function CWalk(): walk_t;
begin
  return BUILT ? stream_c.walk : arith.walk_c;
end;

function StoreOp(): writer_t;
begin
  if BUILT then
    return (stream_s.valid & table[stream_s.id].kind = STORE) ? stream_s.id : -1;
  end;
  return store.valid ? store.id : -1;
end;

cover "consumer reads a register its arith producer still writes"
  AOp() >= 0 & Writer(table[AOp()].va) >= 0 & Writer(table[AOp()].va) != AOp();

cover "operand offered by the result register in its new cycle"
  AOp() >= 0 & result_new & result.valid
  & table[result.id].vd = table[AOp()].va & result.slot = AWalk();

cover "operand offered by the write queue"
  COp() >= 0 & write_queue[0].valid
  & table[write_queue[0].id].vd = table[COp()].vc & write_queue[0].slot = CWalk();

cover "operand offered by the lane input register"
  AOp() >= 0 & input.valid
  & table[input.id].vd = table[AOp()].va & input.slot = AWalk();

cover "store reads a register its producer still writes"
  StoreOp() >= 0 & Writer(table[StoreOp()].vd) >= 0;

cover "store held by back-pressure while a load of its register waits"
  store_queue[DEPTH-1].valid & head.valid & head.kind = LOAD
  & table[store_queue[0].id].kind = STORE & table[store_queue[0].id].vd = head.vd;

cover "load waits for an older arith that still reads its register"
  head.valid & head.kind = LOAD
  & ((AOp() >= 0 & table[AOp()].va = head.vd) | (COp() >= 0 & table[COp()].vc = head.vd));

cover "arith waits for an older load that still writes its register"
  head.valid & head.kind = ARITH
  & exists i: id_t do
      table[i].valid & table[i].kind = LOAD & table[i].vd = head.vd & table[i].sent < table[i].nslots
    end;

cover "result held in the result register" result.valid & !result_new;

cover "write queue head refused by a load word with a result behind it" result.valid & write_queue[0].valid & input.valid & BankOf(table[input.id].vd, input.slot) = BankOf(table[write_queue[0].id].vd, write_queue[0].slot);

cover "arith reads its own destination"
  AOp() >= 0 & (table[AOp()].va = table[AOp()].vd | table[AOp()].vc = table[AOp()].vd);

-- CASES OF THE LANE AS BUILT

cover "A stream on the next op while C still reads the current one"
  stream_a.valid & stream_c.valid & stream_a.id != stream_c.id;

cover "store held in the lane op queue by an op in the next-op register"
  lane_queue[0].valid & table[lane_queue[0].id].kind = STORE & next_op.valid;

cover "store reads a register whose arith writer has set its bits"
  StoreOp() >= 0 & Writer(table[StoreOp()].vd) >= 0 & table[Writer(table[StoreOp()].vd)].kind = ARITH
  & pending[table[StoreOp()].vd][stream_s.walk];

cover "arith at the head while an older arith reads its register"
  head.valid & head.kind = ARITH
  & exists i: id_t do
      table[i].valid & table[i].kind = ARITH & (table[i].va = head.vd | table[i].vc = head.vd)
    end;

-- CASES OF ARITHMETIC ORDER

cover "two arith writers of one register in flight"
  exists v: reg_t do TwoArithWriters(v) end;

cover "accumulating op reads its destination while an older arith still writes it"
  (stream_a.valid & table[stream_a.id].va = table[stream_a.id].vd & OlderWriter(stream_a.id))
  | (stream_c.valid & !table[stream_c.id].routed & table[stream_c.id].vc = table[stream_c.id].vd
     & OlderWriter(stream_c.id));

cover "accumulating op takes its destination from the bypass"
  stream_c.valid & !table[stream_c.id].routed & table[stream_c.id].vc = table[stream_c.id].vd
  & OlderWriter(stream_c.id) & Bypass(table[stream_c.id].vc, stream_c.walk) >= 0;

cover "promotion held by an older arith that still writes the register"
  next_op.valid & started_a & started_c & OlderWriter(next_op.id);

cover "result held in the write queue until its op's bits are set"
  write_queue[0].valid & !BitsSet(write_queue[0].id);

cover "load waits for two arith writers of its register"
  head.valid & head.kind = LOAD & TwoArithWriters(head.vd);

cover "store waits in the lane behind two arith writers of its register"
  exists k: lane_t do
    lane_queue[k].valid & table[lane_queue[k].id].kind = STORE & TwoArithWriters(table[lane_queue[k].id].vd)
  end;

-- CASES OF ROUTED B

cover "routed S read of a register its arith producer still writes"
  stream_s.valid & table[stream_s.id].kind = ARITH
  & Writer(table[stream_s.id].vc) >= 0 & Writer(table[stream_s.id].vc) != stream_s.id;

cover "routed word staged for collector C"
  staged.valid;

cover "store and routed op in the S job queue together"
  s_jobs[0].valid & s_jobs[1].valid
  & table[s_jobs[0].id].kind != table[s_jobs[1].id].kind;

cover "routed S read of its own destination while an older arith still writes it"
  stream_s.valid & table[stream_s.id].kind = ARITH & SSelf(stream_s.id) & OlderWriter(stream_s.id);
