-- ------------------------------------------------------------------
-- rxe_commit_pipe.m    commit pipeline of the rxe tile, cycle by cycle
-- ------------------------------------------------------------------

-- One rule is one core clock cycle. Bank 0 holds the tracked queues Q0
-- and Q1. O0 and O1 stand for packets of queues that never repeat, in
-- bank 0 and bank 1, so they neither forward nor coalesce; H0 stands for
-- a bank-0 packet whose state is found in the write buffer, so it reads
-- the slot memories only and adds no entry. The slot memories of bank 0
-- are two data slots. Versions are one bit, which is enough because
-- every commit and every refill changes the version it touches and the
-- checks run in every cycle.
--
-- Three start states split the work. Coherence tracks versions with
-- free traffic and free gaps and no bubbles. Capacity tracks counts
-- only, with back-to-back packets of distinct bank-0 queues, refills,
-- and the bubble path at its real length. Command runs one queue
-- command into back-to-back H0 packets with refills running.

-- ==================================================================
-- Sizes
-- ==================================================================

const
  TRAVEL         : 12;     -- owed bubble to free state-read slot, cycles
  WB_SIZE        : 18;     -- queue-state write buffer entries
  WB_THRESH      : 2;      -- entries a bank may hold without a bubble
  RQ_DEPTH       : 4;      -- refill transfers held a bank
  RQ_WAIT        : 2;      -- cycles a refill waits before a bubble
  FLIGHT_MAX     : 24;     -- own bubbles on the way
  OWED_MAX       : 15;     -- the ingress holds at most this many
  FILL_BOUND     : 28;     -- cycles a refill may wait at the head
  CMD_BOUND      : 20;     -- cycles a queue command waits for refills
  CMD_WAITS_FOR_IDLE : false;

-- ==================================================================
-- Types
-- ==================================================================

type
  scenario_t : enum { COHERENCE, CAPACITY, COMMAND };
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
  scenario  : scenario_t;

  s12       : token_t;
  s13       : token_t;
  s14       : token_t;
  cstate    : ver_t;                        -- new state of the last commit

  mstate    : array [qid_t] of ver_t;       -- queue-state memory
  mslot     : array [qid_t] of slots_t;     -- slot memories
  gstate    : array [qid_t] of ver_t;       -- state in commit order
  gslot     : array [qid_t] of slots_t;     -- slots in commit order

  wbt       : array [qid_t] of entry_t;     -- write buffer, tracked queues
  wbo       : array [0..1] of wb_count_t;   -- write buffer, other queues a bank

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
  if tracked(s12.kind) & queue_of(s12.kind) = q then
    return false;
  end;
  if tracked(s13.kind) & queue_of(s13.kind) = q then
    return false;
  end;
  return !wbt[q].present;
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
-- Start states
-- ==================================================================

procedure reset_common();
begin
  clear_token(s12);
  clear_token(s13);
  clear_token(s14);
  undefine cstate;
  for q : qid_t do
    wbt[q].present := false;
    undefine wbt[q].value;
  end;
  wbo[0] := 0;
  wbo[1] := 0;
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
end;

startstate "coherence"
begin
  reset_common();
  scenario := COHERENCE;
  for q : qid_t do
    mstate[q] := false;
    gstate[q] := false;
    for s : slot_id_t do
      mslot[q][s] := false;
      gslot[q][s] := false;
    end;
  end;
end;

startstate "capacity"
begin
  reset_common();
  scenario := CAPACITY;
  undefine mstate;
  undefine mslot;
  undefine gstate;
  undefine gslot;
end;

startstate "command"
begin
  reset_common();
  scenario := COMMAND;
  undefine mstate;
  undefine mslot;
  undefine gstate;
  undefine gslot;
end;

-- ==================================================================
-- One cycle
-- ==================================================================

-- pick: the packet at the state read; fill: refill offered (0 none,
-- 1 Q0 slot 0, 2 Q0 slot 1, 3 Q1 slot 0, 4 other queue); issue: a
-- queue command for Q0; choice: which bank-0 write-buffer entry drains.

ruleset pick : kind_t; fill : 0..4; issue : boolean; choice : 0..2 do
rule "cycle"
  pick != K_CMD
  & (scenario = CAPACITY -> ((pick = K_O0 | disp[1]) & !issue))
  & (scenario = COMMAND -> (pick = K_H0 | pick = K_NONE))
  & (scenario = COHERENCE -> pick != K_H0)
  & (scenario != COHERENCE -> ((fill = 0 | fill = 4) & choice = 0))
  & (scenario = COHERENCE -> (fill != 4 & choice != 2 & (fill != 0 -> rq_n < 2)))
  & (choice = 1 -> (wbt[0].present & wbt[1].present & !reads_state(pick)))
  & (disp[1] -> pick = K_NONE)
  & (fill != 0 -> ready)
  & (issue -> (phase = C_IDLE & (scenario = COMMAND -> !cmd_used)))
  & ((phase != C_IDLE | issue) -> (fill != 1 & fill != 2))
==>
var
  x         : kind_t;
  q         : qid_t;
  q13       : qid_t;
  fwd1      : boolean;
  fwd2      : boolean;
  hit       : boolean;
  hitv      : ver_t;
  slot_read : boolean;
  state_read: boolean;
  b1_read   : boolean;
  read_check: boolean;
  cmd_write : boolean;
  do_fill   : boolean;
  ft        : target_t;
  fq        : qid_t;
  fs        : slot_id_t;
  fv        : ver_t;
  used      : ver_t;
  nv        : ver_t;
  n12       : token_t;
  n13       : token_t;
  n14       : token_t;
  ncstate   : ver_t;
  drained   : boolean;
  dq        : 0..2;
  insert    : boolean;
  coalesce  : boolean;
  entries   : 0..WB_SIZE*2+2;
  need      : 0..WB_SIZE+2;
  accesses  : 0..3;
  pay       : boolean;
  empty11   : boolean;
  want_c    : boolean;
  b0n       : 0..WB_SIZE+2;
  was_ready : boolean;
begin
  -- Packet at the state read
  read_check := reads_state(pick);
  x := pick;
  if x = K_NONE & phase = C_WAIT_SLOT then
    x := K_CMD;
  end;

  fwd1 := false;
  fwd2 := false;
  hit := false;
  if x = K_Q0 | x = K_Q1 then
    q := queue_of(x);
    fwd1 := tracked(s12.kind) & queue_of(s12.kind) = q;
    fwd2 := !fwd1 & tracked(s13.kind) & queue_of(s13.kind) = q;
    hit := wbt[q].present;
    if hit then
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

  if do_fill & ft != T_O & scenario = COHERENCE then
    fq := target_queue(ft);
    fs := target_slot(ft);
    fv := !mslot[fq][fs];
    assert !(s12.kind = K_CMD | s13.kind = K_CMD) | fq != 0
      "refill of a queue whose command is in the pipeline";
  end;

  -- Commit
  clear_token(n14);
  undefine ncstate;
  insert := false;
  coalesce := false;
  if tracked(s13.kind) & scenario != COHERENCE then
    q13 := queue_of(s13.kind);
    insert := true;
    coalesce := wbt[q13].present;
  elsif tracked(s13.kind) then
    q13 := queue_of(s13.kind);
    if s13.kind != K_CMD then
      if s13.fwd1 then
        used := cstate;
      else
        used := s13.state;
      end;
      assert used = gstate[q13] "commit used a stale queue state";
      for s : slot_id_t do
        assert s13.slots[s] = gslot[q13][s] "commit used a stale slot";
      end;
    end;
    nv := !gstate[q13];
    ncstate := nv;
    insert := true;
    coalesce := wbt[q13].present;
  elsif s13.kind = K_O0 | s13.kind = K_O1 then
    insert := scenario != COHERENCE;
  end;

  -- Write-buffer drain, before the commit's insertion
  entries := wbo[0] + wbo[1];
  for qq : qid_t do
    if wbt[qq].present then
      entries := entries + 1;
    end;
  end;
  if insert & !coalesce then
    assert entries < WB_SIZE "queue-state write buffer overflow";
  end;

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
      if scenario = COHERENCE then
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

  if insert then
    if tracked(s13.kind) & scenario != COHERENCE then
      wbt[q13].present := true;
    elsif tracked(s13.kind) then
      wbt[q13].present := true;
      wbt[q13].value := nv;
      gstate[q13] := nv;
      if s13.kind = K_CMD then
        for s : slot_id_t do
          gslot[q13][s] := s13.slots[s];
        end;
      end;
    elsif s13.kind = K_O0 then
      wbo[0] := wbo[0] + 1;
    else
      wbo[1] := wbo[1] + 1;
    end;
  end;

  -- Stage t13 to t14, with this cycle's refill
  n14.kind := s13.kind;
  if tracked(s13.kind) then
    n14.slots := s13.slots;
    if do_fill & ft != T_O & scenario = COHERENCE then
      if fq = queue_of(s13.kind) then
        n14.slots[fs] := fv;
      end;
    end;
  end;

  -- Stage t12 to t13: forwarded or read copy, with this cycle's refill
  clear_token(n13);
  n13.kind := s12.kind;
  n13.fwd1 := s12.fwd1;
  if s12.kind = K_CMD then
    n13.slots := s12.slots;
  elsif tracked(s12.kind) then
    if s12.fwd1 then
      n13.slots := s13.slots;
    elsif s12.fwd2 then
      n13.slots := s14.slots;
      n13.state := cstate;
    else
      n13.slots := s12.slots;
      n13.state := s12.state;
    end;
    if do_fill & ft != T_O & scenario = COHERENCE then
      if fq = queue_of(s12.kind) then
        n13.slots[fs] := fv;
      end;
    end;
  end;

  -- Stage t11 to t12: reads
  clear_token(n12);
  n12.kind := x;
  n12.fwd1 := fwd1;
  n12.fwd2 := fwd2;
  if (x = K_Q0 | x = K_Q1) & !fwd1 & !fwd2 then
    if hit then
      n12.state := hitv;
    else
      n12.state := mstate[q];
    end;
    n12.slots := mslot[q];
  end;
  if x = K_CMD & scenario = COHERENCE then
    for s : slot_id_t do
      n12.slots[s] := !mslot[0][s];
      mslot[0][s] := n12.slots[s];
    end;
  end;

  -- Refill memory write
  if do_fill & ft != T_O & scenario = COHERENCE then
    mslot[fq][fs] := fv;
    gslot[fq][fs] := fv;
  end;

  s12 := n12;
  s13 := n13;
  s14 := n14;
  if isundefined(ncstate) then
    undefine cstate;
  else
    cstate := ncstate;
  end;

  -- Refill queue and its bubbles
  was_ready := ready;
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

  if scenario != COHERENCE then
    if do_fill | rq_n = 0 then
      rq_wait := 0;
    else
      rq_wait := rq_wait + 1;
      assert rq_wait <= FILL_BOUND "refill waits too long";
    end;

    -- A free state-read slot counts as a bubble that has passed, even
    -- when a queue command took it
    empty11 := !(x = K_Q0 | x = K_Q1 | x = K_O0 | x = K_O1 | x = K_H0);
    if empty11 & r_if > 0 then
      r_if := r_if - 1;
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

    rreq := rq_n > 0 & rq_wait >= RQ_WAIT & rq_n > r_if;
    if rreq then
      r_if := r_if + 1;
    end;

    -- Commit bubbles from write-buffer occupancy
    if empty11 & c_if > 0 then
      c_if := c_if - 1;
    end;
    b0n := bank0_count();
    need := b0n;
    if wbo[1] > need then
      need := wbo[1];
    end;
    want_c := need > WB_THRESH + c_if;
    if phase = C_WAIT_REFILL then
      want_c := true;
    end;
    creq := want_c;
    if want_c then
      assert c_if < FLIGHT_MAX "commit bubbles out of range";
      c_if := c_if + 1;
    end;
  end;

  -- Queue command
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
    case C_WAIT_SLOT:
      if x = K_CMD then
        phase := C_IN_PIPE;
      end;
    case C_IN_PIPE:
      if n14.kind = K_CMD then
        phase := C_IDLE;
      end;
  end;
  if scenario != COHERENCE then
    if phase != C_WAIT_REFILL then
      cmd_wait := 0;
    else
      cmd_wait := cmd_wait + 1;
      assert cmd_wait <= CMD_BOUND "queue command waits too long";
    end;
  end;
end;
end;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "every queue state is in the write buffer or the memory"
  scenario = COHERENCE ->
    forall q : qid_t do
      (wbt[q].present -> wbt[q].value = gstate[q])
      & (!wbt[q].present -> mstate[q] = gstate[q])
    end;

invariant "slot memories match commit order outside a queue command"
  (scenario = COHERENCE & s12.kind != K_CMD & s13.kind != K_CMD) ->
    forall q : qid_t do
      forall s : slot_id_t do
        mslot[q][s] = gslot[q][s]
      end
    end;
