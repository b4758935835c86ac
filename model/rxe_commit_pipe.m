-- ------------------------------------------------------------------
-- rxe_commit_pipe.m    commit pipeline of the rxe tile, cycle by cycle
-- ------------------------------------------------------------------

-- One rule is one core clock cycle. A packet reads its state at t0+9,
-- commits in s11 and writes the write buffer from s12, the last commit,
-- so its entry can drain from t0+13 on. Bank 0 holds the tracked queues
-- Q0 and Q1. O0 and O1 stand for packets of queues that never repeat, in
-- bank 0 and bank 1, so they neither forward nor coalesce. H0 stands for
-- a bank-0 packet whose state is found in the write buffer, so it reads
-- the slot memories only; its own commit adds an entry, as when the
-- entry it hit drained in its select cycle. The slot memories of bank 0
-- are two data slots. Versions are one bit, which is enough because
-- every commit and every refill changes the version it touches and the
-- checks run in every cycle.

-- ==================================================================
-- Run settings
-- ==================================================================

-- The model script writes these per run
const
  COHERENCE : 0;
  CAPACITY  : 1;
  COMMAND   : 2;
  BURST     : 3;
  OLD       : 0;
  NEW       : 1;

  START             : CAPACITY;
  BUBBLE_RULES      : NEW;
  LANES             : 4;       -- dispatches in any four cycles, at most
  GAPS              : false;   -- the stream may leave slots free
  WB_SIZE           : 18;      -- queue-state write buffer entries
  NO_COMMIT_BUBBLES : false;   -- capacity: commit never asks
  NO_REFILL_BUBBLES : false;   -- capacity: refill never asks
  BURST_ASKED       : 0;       -- burst: commit bubble requests
  BURST_SPAN        : 0;       -- burst: cycles from first to last start

-- ==================================================================
-- Sizes
-- ==================================================================

const
  TRAVEL         : 12;     -- owed bubble to free state-read slot, cycles
  WB_FREE        : (BUBBLE_RULES = OLD) ? 2 : 3;     -- need held without a bubble
  RQ_DEPTH       : 4;      -- refill transfers held a bank
  RQ_WAIT        : (BUBBLE_RULES = NEW & LANES = 2) ? 3 : 2;   -- wait before a refill asks
  FLIGHT_MAX     : 24;     -- own bubbles on the way
  OWED_MAX       : 15;     -- the ingress holds at most this many
  FILL_BOUND     : 28;     -- cycles a refill may wait at the head
  CMD_BOUND      : 20;     -- cycles a queue command waits for refills
  SLOT_BOUND     : 13;     -- whole cycles a queue command waits for its slot
  BURST_FRAMES   : 80;
  BURST_CYCLES   : 255;    -- burst settles within this many cycles
  CMD_WAITS_FOR_IDLE : false;

-- ==================================================================
-- Types
-- ==================================================================

type
  kind_t     : enum { K_NONE, K_Q0, K_Q1, K_O0, K_O1, K_H0, K_CMD };
  target_t   : enum { T_Q0S0, T_Q0S1, T_Q1S0, T_O };
  phase_t    : enum { C_IDLE, C_WAIT_REFILL, C_WAIT_SLOT, C_IN_PIPE };
  qid_t      : 0..1;
  slot_id_t  : 0..1;
  ver_t      : boolean;
  slots_t    : array [slot_id_t] of ver_t;

  token_t : record
    kind  : kind_t;
    fwd1  : boolean;       -- same queue one stage ahead at read
    fwd2  : boolean;       -- same queue two stages ahead at read
    state : ver_t;         -- state captured for commit
    slots : slots_t;       -- slot copy
  end;

  entry_t : record
    present : boolean;
    value   : ver_t;
  end;

  wb_count_t : 0..WB_SIZE;
  rq_count_t : 0..RQ_DEPTH;
  flight_t   : 0..FLIGHT_MAX;

-- ==================================================================
-- State
-- ==================================================================

var
  s10       : token_t;
  s11       : token_t;
  s12       : token_t;                      -- last commit
  cstate    : ver_t;                        -- new state of the last commit

  mstate    : array [qid_t] of ver_t;       -- queue-state memory
  mslot     : array [qid_t] of slots_t;     -- slot memories
  gstate    : array [qid_t] of ver_t;       -- state in commit order
  gslot     : array [qid_t] of slots_t;     -- slots in commit order

  wbt       : array [qid_t] of entry_t;     -- write buffer, tracked queues
  wbo       : array [0..1] of wb_count_t;   -- write buffer, other queues a bank

  -- Bank 0 entry count, a cycle late as in the RTL
  wb_count  : wb_count_t;
  wb_added  : boolean;
  wb_removed: boolean;

  rq        : array [0..RQ_DEPTH-1] of target_t;
  rq_n      : rq_count_t;
  rq_in     : target_t;                     -- refill input register
  rq_in_ok  : boolean;
  ready     : boolean;
  rq_wait   : 0..FILL_BOUND+1;
  r_if      : flight_t;

  disp      : array [1..TRAVEL] of boolean; -- held dispatch slots on the way
  owed      : 0..OWED_MAX+2;
  creq      : boolean;
  rreq      : boolean;
  c_if      : flight_t;

  phase     : phase_t;
  cmd_used  : boolean;
  cmd_wait  : 0..CMD_BOUND+1;

  frames    : 0..BURST_FRAMES;              -- burst frames started
  span      : 0..BURST_CYCLES;
  asked     : 0..BURST_CYCLES;
  cycle     : 0..BURST_CYCLES;
  settled   : boolean;

-- ==================================================================
-- Helpers
-- ==================================================================

function tracked(k : kind_t) : boolean;
begin
  return k = K_Q0 | k = K_Q1 | k = K_CMD;
end;

function queue_of(k : kind_t) : qid_t;
begin
  if k = K_Q1 then
    return 1;
  end;
  return 0;
end;

function reads_bank0(k : kind_t) : boolean;
begin
  return k = K_Q0 | k = K_Q1 | k = K_O0 | k = K_H0;
end;

function dispatched(k : kind_t) : boolean;
begin
  return k != K_NONE & k != K_CMD;
end;

-- A commit or queue command of bank 0, as counted by the bubble need
function commits_bank0(k : kind_t) : boolean;
begin
  return reads_bank0(k) | k = K_CMD;
end;

-- s10 to s12 hold the dispatches of the last three cycles
function lane_free() : boolean;
var
  n : 0..3;
begin
  n := 0;
  if dispatched(s10.kind) then n := n + 1; end;
  if dispatched(s11.kind) then n := n + 1; end;
  if dispatched(s12.kind) then n := n + 1; end;
  return n < LANES;
end;

-- The last commit answers a lookup ahead of the write buffer
function last_commit_of(q : qid_t) : boolean;
begin
  return tracked(s12.kind) & queue_of(s12.kind) = q;
end;

-- Whether a packet picked for the state read reads the queue-state
-- memory of bank 0 this cycle
function reads_state(k : kind_t) : boolean;
var
  q : qid_t;
begin
  if k = K_O0 then
    return true;
  end;
  if !(k = K_Q0 | k = K_Q1) then
    return false;
  end;
  q := queue_of(k);
  if tracked(s10.kind) & queue_of(s10.kind) = q then
    return false;
  end;
  if tracked(s11.kind) & queue_of(s11.kind) = q then
    return false;
  end;
  return !wbt[q].present & !last_commit_of(q);
end;

function target_queue(t : target_t) : qid_t;
begin
  if t = T_Q1S0 then
    return 1;
  end;
  return 0;
end;

function target_slot(t : target_t) : slot_id_t;
begin
  if t = T_Q0S1 then
    return 1;
  end;
  return 0;
end;

function target_of(r : 0..4) : target_t;
begin
  switch r
    case 1: return T_Q0S0;
    case 2: return T_Q0S1;
    case 3: return T_Q1S0;
  end;
  return T_O;
end;

function bank0_count() : 0..WB_SIZE+2;
var
  n : 0..WB_SIZE+2;
begin
  n := wbo[0];
  for q : qid_t do
    if wbt[q].present then
      n := n + 1;
    end;
  end;
  return n;
end;

function refill_has_q0() : boolean;
begin
  for i : 0..RQ_DEPTH-1 do
    if i < rq_n & rq[i] != T_O & target_queue(rq[i]) = 0 then
      return true;
    end;
  end;
  return rq_in_ok & rq_in != T_O & target_queue(rq_in) = 0;
end;

procedure clear_token(var t : token_t);
begin
  t.kind := K_NONE;
  t.fwd1 := false;
  t.fwd2 := false;
  undefine t.state;
  undefine t.slots;
end;

-- ==================================================================
-- One cycle
-- ==================================================================

-- pick: the packet at the state read; fill: refill offered (0 none,
-- 1 Q0 slot 0, 2 Q0 slot 1, 3 Q1 slot 0, 4 other queue); issue: a
-- queue command for Q0; choice: which bank-0 write-buffer entry drains.
procedure step(pick : kind_t; fill : 0..4; issue : boolean; choice : 0..2);
var
  x         : kind_t;
  q         : qid_t;
  q11       : qid_t;
  q12       : qid_t;
  fwd1      : boolean;
  fwd2      : boolean;
  hit       : boolean;
  hitv      : ver_t;
  slot_read : boolean;
  state_read: boolean;
  b1_read   : boolean;
  read_check: boolean;
  cmd_write : boolean;
  empty     : boolean;
  do_fill   : boolean;
  ft        : target_t;
  fq        : qid_t;
  fs        : slot_id_t;
  fv        : ver_t;
  used      : ver_t;
  nv        : ver_t;
  n10       : token_t;
  n11       : token_t;
  n12       : token_t;
  ncstate   : ver_t;
  drained   : boolean;
  dq        : 0..2;
  insert    : boolean;
  coalesce  : boolean;
  added     : boolean;
  removed   : boolean;
  entries   : 0..WB_SIZE*2+2;
  need      : 0..WB_SIZE+4;
  flight    : flight_t;
  accesses  : 0..3;
  pay       : boolean;
  want_c    : boolean;
  want_r    : boolean;
  cmd_ask   : boolean;
  b0n       : 0..WB_SIZE+2;
  was_ready : boolean;
  was_empty : boolean;
  start_phase : phase_t;
begin
  -- Packet at the state read
  read_check := reads_state(pick);
  x := pick;
  if x = K_NONE & phase = C_WAIT_SLOT then
    x := K_CMD;
  end;
  empty := !dispatched(x);

  fwd1 := false;
  fwd2 := false;
  hit := x = K_H0;
  if x = K_Q0 | x = K_Q1 then
    q := queue_of(x);
    fwd1 := tracked(s10.kind) & queue_of(s10.kind) = q;
    fwd2 := !fwd1 & tracked(s11.kind) & queue_of(s11.kind) = q;
    if last_commit_of(q) then
      hit := true;
      hitv := cstate;
    elsif wbt[q].present then
      hit := true;
      hitv := wbt[q].value;
    end;
  end;

  slot_read := reads_bank0(x) & !fwd1 & !fwd2;
  state_read := slot_read & !hit;
  b1_read := x = K_O1;
  cmd_write := x = K_CMD;

  -- Refill write into bank 0, only when no packet of the bank is at the
  -- read, whether it reads or takes a forwarded copy
  do_fill := rq_n > 0 & !reads_bank0(x) & !cmd_write;
  if do_fill then
    ft := rq[0];
  end;

  accesses := 0;
  if slot_read then accesses := accesses + 1; end;
  if do_fill then accesses := accesses + 1; end;
  if cmd_write then accesses := accesses + 1; end;
  assert accesses <= 1 "two accesses on one slot memory in a cycle";

  if do_fill & ft != T_O & START = COHERENCE then
    fq := target_queue(ft);
    fs := target_slot(ft);
    fv := !mslot[fq][fs];
    assert !(s10.kind = K_CMD | s11.kind = K_CMD) | fq != 0
      "refill of a queue whose command is in the pipeline";
  end;

  -- Commit, t0+11
  undefine ncstate;
  if tracked(s11.kind) & START = COHERENCE then
    q11 := queue_of(s11.kind);
    if s11.kind != K_CMD then
      if s11.fwd1 then
        used := cstate;
      else
        used := s11.state;
      end;
      assert used = gstate[q11] "commit used a stale queue state";
      for s : slot_id_t do
        assert s11.slots[s] = gslot[q11][s] "commit used a stale slot";
      end;
    else
      for s : slot_id_t do
        gslot[q11][s] := s11.slots[s];
      end;
    end;
    nv := !gstate[q11];
    ncstate := nv;
    gstate[q11] := nv;
  end;

  -- Write-buffer insert of the last commit, t0+12. Coherence counts no
  -- entries of other queues.
  insert := tracked(s12.kind)
            | (START != COHERENCE & (s12.kind = K_O0 | s12.kind = K_O1 | s12.kind = K_H0));
  coalesce := false;
  if tracked(s12.kind) then
    q12 := queue_of(s12.kind);
    coalesce := wbt[q12].present;
  end;

  entries := wbo[0] + wbo[1];
  for qq : qid_t do
    if wbt[qq].present then
      entries := entries + 1;
    end;
  end;
  if insert & !coalesce then
    assert entries < WB_SIZE "queue-state write buffer overflow";
  end;

  -- Drain, from the entries held at the start of the cycle
  drained := false;
  b0n := bank0_count();
  if !state_read & b0n > 0 then
    dq := choice;
    if dq = 0 & !wbt[0].present then dq := 1; end;
    if dq = 1 & !wbt[1].present then dq := 2; end;
    if dq = 2 & wbo[0] = 0 then dq := 0; end;
    if dq = 0 & !wbt[0].present then dq := 1; end;
    if dq = 1 & !wbt[1].present then dq := 2; end;
    if dq = 2 then
      wbo[0] := wbo[0] - 1;
    else
      if START = COHERENCE then
        mstate[dq] := wbt[dq].value;
      end;
      wbt[dq].present := false;
      undefine wbt[dq].value;
    end;
    drained := true;
  end;
  assert !(drained & read_check) "write-buffer drain meets a state read";
  if !b1_read & wbo[1] > 0 then
    wbo[1] := wbo[1] - 1;
  end;

  -- An update of the entry that drains keeps it
  added := false;
  removed := drained;
  if insert then
    if tracked(s12.kind) then
      wbt[q12].present := true;
      if START = COHERENCE then
        wbt[q12].value := cstate;
      end;
      added := !coalesce;
      if coalesce & drained & dq = q12 then
        removed := false;
      end;
    elsif s12.kind = K_O1 then
      wbo[1] := wbo[1] + 1;
    else
      wbo[0] := wbo[0] + 1;
      added := true;
    end;
  end;

  -- Stage s11 to s12, with this cycle's refill
  clear_token(n12);
  n12.kind := s11.kind;
  if tracked(s11.kind) & START = COHERENCE then
    n12.slots := s11.slots;
    if do_fill & ft != T_O then
      if fq = queue_of(s11.kind) then
        n12.slots[fs] := fv;
      end;
    end;
  end;

  -- Stage s10 to s11: forwarded or read copy, with this cycle's refill
  clear_token(n11);
  n11.kind := s10.kind;
  n11.fwd1 := s10.fwd1;
  if s10.kind = K_CMD then
    n11.slots := s10.slots;
  elsif tracked(s10.kind) then
    if s10.fwd1 then
      n11.slots := s11.slots;
    elsif s10.fwd2 then
      n11.slots := s12.slots;
      n11.state := cstate;
    else
      n11.slots := s10.slots;
      n11.state := s10.state;
    end;
    if do_fill & ft != T_O & START = COHERENCE then
      if fq = queue_of(s10.kind) then
        n11.slots[fs] := fv;
      end;
    end;
  end;

  -- Stage t0+9 to s10: reads. Coherence at four lanes drops the other
  -- queues here, since nothing after the read tells them from a gap.
  clear_token(n10);
  n10.kind := x;
  if START = COHERENCE & LANES = 4 & !tracked(x) then
    n10.kind := K_NONE;
  end;
  n10.fwd1 := fwd1;
  n10.fwd2 := fwd2;
  if (x = K_Q0 | x = K_Q1) & !fwd1 & !fwd2 then
    if hit then
      n10.state := hitv;
    else
      n10.state := mstate[q];
    end;
    n10.slots := mslot[q];
  end;
  if x = K_CMD & START = COHERENCE then
    for s : slot_id_t do
      n10.slots[s] := !mslot[0][s];
      mslot[0][s] := n10.slots[s];
    end;
  end;

  -- Refill memory write
  if do_fill & ft != T_O & START = COHERENCE then
    mslot[fq][fs] := fv;
    gslot[fq][fs] := fv;
  end;

  -- Bank-0 bubble need from the registers at the start of the cycle
  need := wb_count + (wb_added ? 1 : 0)
          + (commits_bank0(s12.kind) ? 1 : 0)
          + (commits_bank0(s11.kind) ? 1 : 0);
  if BUBBLE_RULES = NEW & wb_removed then
    need := need - 1;
  end;
  if START != COHERENCE then
    wb_count := wb_count + (wb_added ? 1 : 0) - (wb_removed ? 1 : 0);
    wb_added := added;
    wb_removed := removed;
  end;

  s10 := n10;
  s11 := n11;
  s12 := n12;
  if isundefined(ncstate) then
    undefine cstate;
  else
    cstate := ncstate;
  end;

  -- Refill queue
  was_ready := ready;
  was_empty := rq_n = 0;
  if do_fill then
    for i : 0..RQ_DEPTH-2 do
      if i + 1 < rq_n then
        rq[i] := rq[i+1];
      end;
    end;
    rq_n := rq_n - 1;
    undefine rq[rq_n];
  end;
  if rq_in_ok then
    assert rq_n < RQ_DEPTH "refill queue overflow";
    rq[rq_n] := rq_in;
    rq_n := rq_n + 1;
  end;
  rq_in_ok := fill != 0;
  if fill != 0 then
    rq_in := target_of(fill);
  else
    undefine rq_in;
  end;
  ready := rq_n + (was_ready ? 1 : 0) + 1 <= RQ_DEPTH;

  -- Queue command, which asks for its bubble once, as it leaves the
  -- wait for refills
  start_phase := phase;
  cmd_ask := false;
  switch phase
    case C_IDLE:
      if issue then
        phase := C_WAIT_REFILL;
        cmd_used := true;
      end;
    case C_WAIT_REFILL:
      if CMD_WAITS_FOR_IDLE then
        if rq_n = 0 & !rq_in_ok & !do_fill then
          phase := C_WAIT_SLOT;
        end;
      elsif !refill_has_q0() then
        phase := C_WAIT_SLOT;
      end;
      cmd_ask := phase = C_WAIT_SLOT;
    case C_WAIT_SLOT:
      if x = K_CMD then
        phase := C_IN_PIPE;
      end;
    case C_IN_PIPE:
      if n12.kind = K_CMD then
        phase := C_IDLE;
      end;
  end;
  if START != COHERENCE then
    if phase != start_phase then
      cmd_wait := 0;
    elsif phase = C_WAIT_REFILL then
      cmd_wait := cmd_wait + 1;
      assert cmd_wait <= CMD_BOUND "queue command waits too long for refills";
    elsif phase = C_WAIT_SLOT then
      cmd_wait := cmd_wait + 1;
      assert cmd_wait <= SLOT_BOUND "queue command waits too long for its slot";
    end;
  end;

  if START != COHERENCE then
    -- The wait of A0 counts the cycle that pushes a transfer into an
    -- empty queue, B1's starts in the cycle after it
    if do_fill | rq_n = 0 | (BUBBLE_RULES = NEW & was_empty) then
      rq_wait := 0;
    else
      rq_wait := rq_wait + 1;
      assert rq_wait <= FILL_BOUND "refill waits too long";
    end;

    -- Ingress: one owed bubble paid a cycle, seen at the state read
    -- TRAVEL cycles later
    pay := owed > 0;
    for i : 1..TRAVEL-1 do
      disp[i] := disp[i+1];
    end;
    disp[TRAVEL] := pay;
    owed := owed - (pay ? 1 : 0) + (creq ? 1 : 0) + (rreq ? 1 : 0);
    assert owed <= OWED_MAX "owed bubbles past what the ingress holds";

    -- A free state-read slot counts as a bubble that has passed, even
    -- when a queue command took it
    flight := r_if;
    if empty & flight > 0 then
      flight := flight - 1;
    end;
    want_r := rq_wait >= RQ_WAIT & rq_n > flight;
    assert !(NO_REFILL_BUBBLES & START = CAPACITY & want_r)
      "refill asks for a bubble at two lanes";
    rreq := want_r;
    r_if := flight + (want_r ? 1 : 0);

    flight := c_if;
    if empty & flight > 0 then
      flight := flight - 1;
    end;
    want_c := need > WB_FREE + flight;
    assert !(NO_COMMIT_BUBBLES & START = CAPACITY & want_c)
      "commit asks for a bubble at two lanes";
    want_c := want_c | cmd_ask;
    creq := want_c;
    assert !want_c | flight < FLIGHT_MAX "commit bubbles out of range";
    c_if := flight + (want_c ? 1 : 0);
  end;

  -- Burst figures, checked once the pipeline, the write buffer and the
  -- bubble counts are empty
  if START = BURST & !settled then
    if frames > 0 & frames < BURST_FRAMES then
      span := span + 1;
    end;
    if dispatched(x) then
      frames := frames + 1;
    end;
    if want_c then
      asked := asked + 1;
    end;
    cycle := cycle + 1;
    assert cycle < BURST_CYCLES "burst does not settle";
    if frames = BURST_FRAMES & bank0_count() = 0 & c_if = 0 & owed = 0 & !creq
       & s10.kind = K_NONE & s11.kind = K_NONE & s12.kind = K_NONE then
      settled := true;
      assert asked = BURST_ASKED "burst asks other than the measured bubbles";
      assert span = BURST_SPAN "burst starts over other than the measured span";
    end;
  end;
end;

-- ==================================================================
-- Start state
-- ==================================================================

startstate "reset"
begin
  clear_token(s10);
  clear_token(s11);
  clear_token(s12);
  undefine cstate;
  for q : qid_t do
    wbt[q].present := false;
    undefine wbt[q].value;
  end;
  wbo[0] := 0;
  wbo[1] := 0;
  wb_count := 0;
  wb_added := false;
  wb_removed := false;
  undefine rq;
  rq_n := 0;
  undefine rq_in;
  rq_in_ok := false;
  ready := true;
  rq_wait := 0;
  r_if := 0;
  for i : 1..TRAVEL do
    disp[i] := false;
  end;
  owed := 0;
  creq := false;
  rreq := false;
  c_if := 0;
  phase := C_IDLE;
  cmd_used := false;
  cmd_wait := 0;
  frames := 0;
  span := 0;
  asked := 0;
  cycle := 0;
  settled := false;

  if START = COHERENCE then
    for q : qid_t do
      mstate[q] := false;
      gstate[q] := false;
      for s : slot_id_t do
        mslot[q][s] := false;
        gslot[q][s] := false;
      end;
    end;
  else
    undefine mstate;
    undefine mslot;
    undefine gstate;
    undefine gslot;
  end;
end;

-- ==================================================================
-- Cycles
-- ==================================================================

-- Coherence: versions of the tracked queues, with any packet or gap,
-- refills of the tracked queues and any number of queue commands, and
-- no bubbles. A bank-1 packet differs from a gap only while a queue
-- command waits for its slot.
ruleset pick : kind_t; fill : 0..3; issue : boolean; choice : 0..1 do
rule "coherence cycle"
  START = COHERENCE
  & pick != K_CMD & pick != K_H0
  & (pick = K_O1 -> (phase = C_WAIT_SLOT | LANES < 4))
  & (dispatched(pick) -> lane_free())
  & (fill != 0 -> (ready & rq_n < 2))
  & (choice = 1 -> (wbt[0].present & wbt[1].present & !reads_state(pick)))
  & (issue -> phase = C_IDLE)
  & ((phase != C_IDLE | issue) -> (fill != 1 & fill != 2))
==>
  step(pick, fill, issue, choice);
end;
end;

-- Capacity: counts only, a packet of a new bank-0 queue in every slot
-- that the lanes and the bubbles leave, or a gap where GAPS allows it,
-- and refills of other queues
ruleset gap : boolean; offer : boolean do
rule "capacity cycle"
  START = CAPACITY
  & (gap -> (GAPS & !disp[1] & lane_free()))
  & (offer -> ready)
==>
  if !gap & !disp[1] & lane_free() then
    step(K_O0, offer ? 4 : 0, false, 0);
  else
    step(K_NONE, offer ? 4 : 0, false, 0);
  end;
end;
end;

-- Command: H0 packets as for capacity, refills of Q0 until the command
-- and of other queues throughout, one queue command
ruleset gap : boolean; fill : 0..2; issue : boolean do
rule "command cycle"
  START = COMMAND
  & (gap -> (GAPS & !disp[1] & lane_free()))
  & (fill != 0 -> ready)
  & (fill = 1 -> (phase = C_IDLE & !issue))
  & (issue -> (phase = C_IDLE & !cmd_used))
==>
  if !gap & !disp[1] & lane_free() then
    step(K_H0, fill = 2 ? 4 : fill, issue, 0);
  else
    step(K_NONE, fill = 2 ? 4 : fill, issue, 0);
  end;
end;
end;

-- Burst: the one-bank burst of the testbench, 80 frames of new bank-0
-- queues without refills, whose commit requests and span of starts are
-- compared with the figures measured there
rule "burst cycle"
  START = BURST
==>
  if frames < BURST_FRAMES & !disp[1] & lane_free() then
    step(K_O0, 0, false, 0);
  else
    step(K_NONE, 0, false, 0);
  end;
end;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "every queue state is in the last commit, the write buffer or the memory"
  START = COHERENCE ->
    forall q : qid_t do
      last_commit_of(q) ? cstate = gstate[q]
      : (wbt[q].present ? wbt[q].value = gstate[q] : mstate[q] = gstate[q])
    end;

invariant "slot memories match commit order outside a queue command"
  (START = COHERENCE & s10.kind != K_CMD & s11.kind != K_CMD) ->
    forall q : qid_t do
      forall s : slot_id_t do
        mslot[q][s] = gslot[q][s]
      end
    end;

invariant "late entry count matches the write buffer"
  START != COHERENCE ->
    wb_count + (wb_added ? 1 : 0) - (wb_removed ? 1 : 0) = bank0_count();
