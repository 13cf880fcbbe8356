-- one bank, cycle by cycle: skid buffer, stage R, stage C, the response
-- path, the two bank_dreg write ports, the update port and the finish.
-- one rule firing is one rising edge of clk.

const
  SLOTS: 2;
  CSLOTS: 1;
  TMAX: 2;
  CANDIDATES: 2;

  -- 0 is the plan. the others restore one fault of the first plan, so that
  -- a run shows the property that catches it:
  -- 1 a held command sees only the previous cycle's commit (DR-1)
  -- 2 a candidate slot frees when its response arrives, and the finish
  --   does not wait for the commit write (DR-6)
  -- 3 a candidate holds behind an accept's commit only, not behind an
  --   end-only update, so both take the update port (DR-12)
  -- 4 an accept-and-end-search in the commit stage is not pending work, so
  --   the finish ignores its unsent end update
  FAULT: 0;

  -- an update of a ray after its end update; off by default, see
  -- the model checking document
  CHECK_END_LAST: false;

type
  Slot: 0..SLOTS-1;
  Cslot: 0..CSLOTS-1;
  Dist: 0..TMAX;
  HitDist: 0..TMAX-1;

  Op: enum { IDLE_WORD, BEGIN_RAY, END_RAY, CAND, CAND_END };
  Kind: enum { IGNORE, ACCEPT, ACCEPT_END };
  RayState: enum { FREE, ACTIVE, ENDED };
  CslotState: enum { IDLE, QUEUED, WAITING, RESPONDING };

  Word: record
    op: Op;
    slot: Slot;
    t: HitDist;
    opaque: boolean;
  end;

  Response: record
    valid: boolean;
    slot: Slot;
    cslot: Cslot;
    kind: Kind;
    t: HitDist;
    held: Dist;
  end;

  CandidateSlot: record
    state: CslotState;
    t: HitDist;
  end;

  Ray: record
    state: RayState;
    end_search: boolean;
    dreg: Dist;
    hit: boolean;
    written: Dist;
    cslot: array [Cslot] of CandidateSlot;

    -- checker state
    best: Dist;
    last_update: Dist;
    end_owed: boolean;
    end_sent: boolean;
  end;

  Traversal: record
    allocated: boolean;
    ended: boolean;
    candidates: 0..CANDIDATES;
  end;

var
  skid: array [0..1] of Word;
  skid_count: 0..2;
  xb_ready: boolean;

  stage_r: record
    valid: boolean;
    word: Word;
  end;

  stage_c: record
    valid: boolean;
    word: Word;
    held: Dist;
  end;

  rsp_read: Response;
  rsp_commit: Response;

  ahq: record
    valid: boolean;
    slot: Slot;
    cslot: Cslot;
  end;

  cbuf_write: record
    valid: boolean;
    slot: Slot;
    t: HitDist;
  end;

  -- the first plan's forward register, used by fault 1 only
  forward: record
    valid: boolean;
    slot: Slot;
    t: HitDist;
  end;

  ray: array [Slot] of Ray;
  traversal: array [Slot] of Traversal;

function min_dist(a: Dist; b: Dist): Dist;
begin
  if a < b then
    return a;
  end;
  return b;
end;

procedure clear_word(var w: Word);
begin
  w.op := IDLE_WORD;
  undefine w.slot;
  undefine w.t;
  undefine w.opaque;
end;

procedure clear_response(var r: Response);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.cslot;
  undefine r.kind;
  undefine r.t;
  undefine r.held;
end;

procedure clear_ray(s: Slot);
begin
  ray[s].state := FREE;
  ray[s].end_search := false;
  undefine ray[s].dreg;
  ray[s].hit := false;
  undefine ray[s].written;
  for c: Cslot do
    ray[s].cslot[c].state := IDLE;
    undefine ray[s].cslot[c].t;
  end;
  undefine ray[s].best;
  undefine ray[s].last_update;
  ray[s].end_owed := false;
  ray[s].end_sent := false;
end;

function has_candidate(w: Word): boolean;
begin
  return w.op = CAND | w.op = CAND_END;
end;

function has_end(w: Word): boolean;
begin
  return w.op = END_RAY | w.op = CAND_END;
end;

-- words that traversal, the allocator and the crossbar may send
function legal_word(op: Op; s: Slot): boolean;
begin
  switch op
  case IDLE_WORD:
    return true;
  case BEGIN_RAY:
    return !traversal[s].allocated;
  case CAND:
    return traversal[s].allocated & !traversal[s].ended
           & traversal[s].candidates < CANDIDATES;
  else
    return traversal[s].allocated & !traversal[s].ended;
  end;
end;

function free_cslot_exists(s: Slot): boolean;
begin
  return exists c: Cslot do ray[s].cslot[c].state = IDLE endexists;
end;

function first_free_cslot(s: Slot): Cslot;
begin
  for c: Cslot do
    if ray[s].cslot[c].state = IDLE then
      return c;
    end;
  end;
  error "no free candidate slot";
end;

function cslot_pending(s: Slot; c: Cslot): boolean;
begin
  if FAULT = 2 then
    return ray[s].cslot[c].state = QUEUED | ray[s].cslot[c].state = WAITING;
  end;
  if FAULT = 4 & rsp_commit.valid then
    if rsp_commit.slot = s & rsp_commit.cslot = c & rsp_commit.kind = ACCEPT_END then
      return false;
    end;
  end;
  return ray[s].cslot[c].state != IDLE;
end;

function may_finish(s: Slot): boolean;
begin
  if ray[s].state != ENDED then
    return false;
  end;
  if exists c: Cslot do cslot_pending(s, c) endexists then
    return false;
  end;
  if cbuf_write.valid & FAULT != 2 then
    if cbuf_write.slot = s then
      return false;
    end;
  end;
  return true;
end;

procedure send_update(s: Slot; t: Dist; is_commit: boolean; end_flag: boolean);
begin
  assert ray[s].state != FREE "update for a freed slot";
  if CHECK_END_LAST then
    assert !ray[s].end_sent "update after the end update";
  end;
  if is_commit then
    assert t < ray[s].last_update "commit updates do not strictly fall";
    ray[s].last_update := t;
  else
    assert t = ray[s].dreg "end-only update does not carry the committed distance";
  end;
  if end_flag then
    ray[s].end_owed := false;
    if CHECK_END_LAST then
      ray[s].end_sent := true;
    end;
  end;
end;

procedure cycle(input: Word; rsp_valid: boolean; rsp_slot: Slot; rsp_cslot: Cslot;
                rsp_kind: Kind; drain: boolean);
var
  commit_rsp: boolean;
  end_rsp: boolean;
  update_rsp: boolean;
  commit_cand: boolean;
  hold_c: boolean;
  take_cslot: boolean;
  new_cslot: Cslot;
  leave_c: boolean;
  move_r: boolean;
  pop_skid: boolean;
  s: Slot;
  compare: Dist;
  write_valid: boolean;
  write_slot: Slot;
  write_t: HitDist;
  begin_valid: boolean;
  begin_slot: Slot;
  update_valid: boolean;
  finish: array [Slot] of boolean;
  owed_before: array [Slot] of boolean;
  dreg_before: array [Slot] of Dist;
begin
  for f: Slot do
    if ray[f].state = FREE then
      undefine dreg_before[f];
    else
      dreg_before[f] := ray[f].dreg;
    end;
  end;

  -- finish, from the state at the start of the cycle
  for f: Slot do
    finish[f] := may_finish(f);
    owed_before[f] := ray[f].end_owed;
  end;

  -- response commit stage. an accept-and-end-search takes the update port
  -- in this cycle, with its commit or with an end-only update.
  commit_rsp := false;
  end_rsp := false;
  if rsp_commit.valid then
    s := rsp_commit.slot;
    assert rsp_commit.held = ray[s].dreg "response compares with a stale distance";
    if rsp_commit.kind != IGNORE then
      ray[s].best := min_dist(ray[s].best, rsp_commit.t);
      if rsp_commit.t < rsp_commit.held then
        commit_rsp := true;
      end;
    end;
    end_rsp := rsp_commit.kind = ACCEPT_END;
  end;
  update_rsp := commit_rsp | end_rsp;

  -- candidate stage C
  commit_cand := false;
  hold_c := false;
  take_cslot := false;
  if stage_c.valid & has_candidate(stage_c.word) then
    s := stage_c.word.slot;
    compare := stage_c.held;
    if FAULT = 1 & forward.valid then
      if forward.slot = s then
        compare := forward.t;
      end;
    end;
    assert compare = ray[s].dreg "candidate compares with a stale distance";
    if ray[s].end_search | (end_rsp & rsp_commit.slot = s) then
      -- culled, this cycle's end-search counts as earlier
    elsif stage_c.word.t < compare then
      if stage_c.word.opaque then
        if update_rsp & (FAULT != 3 | commit_rsp) then
          hold_c := true;
        else
          commit_cand := true;
          ray[s].best := min_dist(ray[s].best, stage_c.word.t);
        end;
      elsif free_cslot_exists(s) & !ahq.valid then
        take_cslot := true;
        new_cslot := first_free_cslot(s);
      else
        hold_c := true;
      end;
    else
      -- culled, not closer
      if stage_c.word.opaque then
        ray[s].best := min_dist(ray[s].best, stage_c.word.t);
      end;
    end;
  end;
  leave_c := stage_c.valid & !hold_c;
  move_r := stage_r.valid & (!stage_c.valid | leave_c);
  pop_skid := skid_count > 0 & (!stage_r.valid | move_r);

  -- write port 1, one commit per cycle, the accept first
  write_valid := commit_rsp | commit_cand;
  if commit_rsp then
    write_slot := rsp_commit.slot;
    write_t := rsp_commit.t;
  elsif commit_cand then
    write_slot := stage_c.word.slot;
    write_t := stage_c.word.t;
  end;

  -- write port 2, tmax at a begin entering stage R
  begin_valid := pop_skid & skid[0].op = BEGIN_RAY;
  if begin_valid then
    begin_slot := skid[0].slot;
    assert ray[begin_slot].state = FREE "begin on a slot in use";
    if write_valid then
      assert write_slot != begin_slot "both write ports on one slot";
    end;
  end;

  -- distance update port, the response's update first
  update_valid := false;
  if update_rsp then
    if commit_rsp then
      send_update(rsp_commit.slot, rsp_commit.t, true, end_rsp);
    else
      send_update(rsp_commit.slot, rsp_commit.held, false, true);
    end;
    update_valid := true;
  end;
  if commit_cand then
    assert !update_valid "two updates in one cycle";
    send_update(stage_c.word.slot, stage_c.word.t, true, false);
    update_valid := true;
  end;
  if end_rsp then
    assert !ray[rsp_commit.slot].end_owed "end update lost";
  end;

  -- commit effects at the edge
  if write_valid then
    ray[write_slot].dreg := write_t;
    ray[write_slot].hit := true;
  end;
  if rsp_commit.valid then
    s := rsp_commit.slot;
    if rsp_commit.kind = ACCEPT_END then
      ray[s].end_search := true;
    end;
    ray[s].cslot[rsp_commit.cslot].state := IDLE;
    undefine ray[s].cslot[rsp_commit.cslot].t;
  end;

  -- write port 2
  if begin_valid then
    ray[begin_slot].state := ACTIVE;
    ray[begin_slot].dreg := TMAX;
    ray[begin_slot].best := TMAX;
    ray[begin_slot].last_update := TMAX;
    ray[begin_slot].hit := false;
    undefine ray[begin_slot].written;
  end;

  -- bank_cbuf write, one cycle after the commit
  if cbuf_write.valid then
    ray[cbuf_write.slot].written := cbuf_write.t;
  end;
  if write_valid then
    cbuf_write.valid := true;
    cbuf_write.slot := write_slot;
    cbuf_write.t := write_t;
  else
    cbuf_write.valid := false;
    undefine cbuf_write.slot;
    undefine cbuf_write.t;
  end;

  -- finish
  for f: Slot do
    if finish[f] then
      assert !(rsp_read.valid & rsp_read.slot = f) "finish with a response in the read stage";
      assert !owed_before[f] "finish with the end update unsent";
      assert !(rsp_commit.valid & rsp_commit.slot = f) "finish with a response in the commit stage";
      assert !(cbuf_write.valid & cbuf_write.slot = f) "finish with a commit unwritten";
      if ray[f].hit then
        assert ray[f].written = ray[f].dreg "finish returns a stale record";
      else
        assert ray[f].dreg = TMAX "finish without a hit below tmax";
      end;
      clear_ray(f);
      traversal[f].allocated := false;
      traversal[f].ended := false;
      traversal[f].candidates := 0;
    end;
  end;

  -- any-hit request queue
  if ahq.valid & drain then
    ray[ahq.slot].cslot[ahq.cslot].state := WAITING;
    ahq.valid := false;
    undefine ahq.slot;
    undefine ahq.cslot;
  end;
  if take_cslot then
    s := stage_c.word.slot;
    ray[s].cslot[new_cslot].state := QUEUED;
    ray[s].cslot[new_cslot].t := stage_c.word.t;
    ahq.valid := true;
    ahq.slot := s;
    ahq.cslot := new_cslot;
  end;

  -- response path: read stage to commit stage, with forwarding
  if rsp_read.valid then
    rsp_commit := rsp_read;
    s := rsp_read.slot;
    rsp_commit.held := ray[s].dreg;
  else
    clear_response(rsp_commit);
  end;
  if rsp_valid then
    rsp_read.valid := true;
    rsp_read.slot := rsp_slot;
    rsp_read.cslot := rsp_cslot;
    rsp_read.kind := rsp_kind;
    rsp_read.t := ray[rsp_slot].cslot[rsp_cslot].t;
    undefine rsp_read.held;
    ray[rsp_slot].cslot[rsp_cslot].state := RESPONDING;
    if rsp_kind = ACCEPT_END then
      ray[rsp_slot].end_owed := true;
    end;
  else
    clear_response(rsp_read);
  end;

  -- stage C: a held command takes every write to its slot
  if hold_c then
    if has_candidate(stage_c.word) & FAULT != 1 then
      stage_c.held := ray[stage_c.word.slot].dreg;
    end;
  else
    if leave_c & has_end(stage_c.word) then
      ray[stage_c.word.slot].state := ENDED;
    end;
    if move_r then
      stage_c.valid := true;
      stage_c.word := stage_r.word;
      if has_candidate(stage_r.word) then
        stage_c.held := ray[stage_r.word.slot].dreg;
        if FAULT = 1 then
          -- the first plan kept the value read in stage R
          stage_c.held := dreg_before[stage_r.word.slot];
        end;
      else
        undefine stage_c.held;
      end;
    else
      stage_c.valid := false;
      clear_word(stage_c.word);
      undefine stage_c.held;
    end;
  end;

  -- stage R and the skid buffer
  if pop_skid then
    stage_r.valid := true;
    stage_r.word := skid[0];
    skid[0] := skid[1];
    clear_word(skid[1]);
    skid_count := skid_count - 1;
  elsif move_r then
    stage_r.valid := false;
    clear_word(stage_r.word);
  end;

  -- command word from the crossbar
  if input.op != IDLE_WORD then
    assert xb_ready "word sent while xb_ready is 0";
    skid[skid_count] := input;
    skid_count := skid_count + 1;
    if input.op = BEGIN_RAY then
      traversal[input.slot].allocated := true;
    end;
    if has_candidate(input) then
      traversal[input.slot].candidates := traversal[input.slot].candidates + 1;
    end;
    if has_end(input) then
      traversal[input.slot].ended := true;
    end;
  end;
  xb_ready := skid_count < 2;

  if FAULT = 1 then
    forward.valid := write_valid;
    if write_valid then
      forward.slot := write_slot;
      forward.t := write_t;
    else
      undefine forward.slot;
      undefine forward.t;
    end;
  end;

  -- checks after the edge
  for r: Slot do
    if ray[r].state != FREE then
      assert ray[r].dreg = ray[r].best "committed distance is not the minimum";
    end;
  end;
end;

startstate "reset"
begin
  for i: 0..1 do
    clear_word(skid[i]);
  end;
  skid_count := 0;
  xb_ready := true;
  stage_r.valid := false;
  clear_word(stage_r.word);
  stage_c.valid := false;
  clear_word(stage_c.word);
  undefine stage_c.held;
  clear_response(rsp_read);
  clear_response(rsp_commit);
  ahq.valid := false;
  undefine ahq.slot;
  undefine ahq.cslot;
  cbuf_write.valid := false;
  undefine cbuf_write.slot;
  undefine cbuf_write.t;
  forward.valid := false;
  undefine forward.slot;
  undefine forward.t;
  for s: Slot do
    clear_ray(s);
    traversal[s].allocated := false;
    traversal[s].ended := false;
    traversal[s].candidates := 0;
  end;
end;

ruleset op: Op; s: Slot; t: HitDist; opaque: boolean do
ruleset rsp_valid: boolean; rsp_slot: Slot; rsp_cslot: Cslot; rsp_kind: Kind do
ruleset drain: boolean do
  rule "cycle"
    op != CAND_END
    & (op = IDLE_WORD -> s = 0)
    & ((op = IDLE_WORD | op = BEGIN_RAY | op = END_RAY) -> (t = 0 & !opaque))
    & (op != IDLE_WORD -> xb_ready)
    & legal_word(op, s)
    & (rsp_valid -> ray[rsp_slot].cslot[rsp_cslot].state = WAITING)
    & (!rsp_valid -> (rsp_slot = 0 & rsp_cslot = 0 & rsp_kind = IGNORE))
    & (drain -> ahq.valid)
  ==>
  var
    input: Word;
  begin
    input.op := op;
    if op = IDLE_WORD then
      undefine input.slot;
    else
      input.slot := s;
    end;
    if op = CAND | op = CAND_END then
      input.t := t;
      input.opaque := opaque;
    else
      undefine input.t;
      undefine input.opaque;
    end;
    cycle(input, rsp_valid, rsp_slot, rsp_cslot, rsp_kind, drain);
  end;
end;
end;
end;
