-- one bank, cycle by cycle: the input skid buffer with stage R as its output
-- register, stage C, the response path, the two bank_dreg write ports, the
-- update port and the finish. one rule firing is one rising edge of clk.

const
  SLOTS: 2;
  CSLOTS: 1;
  TMAX: 2;
  CANDIDATES: 2;

  -- 0 is the plan. 1 to 4 restore one fault of the first plan, so that a
  -- run shows the property that catches it:
  -- 1 a held command sees only the previous cycle's commit (DR-1)
  -- 2 a candidate slot frees when its response arrives, and the finish
  --   does not wait for the commit write (DR-6)
  -- 3 a candidate holds behind an accept's commit only, not behind an
  --   end-only update, so both take the update port (DR-12)
  -- 4 an accept-and-end-search in the commit stage is not pending work, so
  --   the finish ignores its unsent end update
  -- 5 bank_ahq's space flop stays 0 once the any-hit partition has taken an
  --   entry, so a later any-hit candidate holds stage C for good
  -- 6 an ignore leaves its candidate slot pending, so its ray never finishes
  -- 7 the finish takes the lowest ready slot, as bank_ray did before its
  --   order rotated
  FAULT: 0;

  -- an update of a ray after its end update; off by default, see
  -- the model checking document
  CHECK_END_LAST: false;

  -- false: the environment may wait without limit, and only the safety
  -- properties are checked. true: the environment keeps the bounds below,
  -- and the progress bounds are checked as well.
  PROGRESS: false;

  -- the environment's bounds, in cycles: the any-hit partition takes the
  -- entry of bank_ahq, the shader answers a request that has left, and the
  -- return path takes a finish
  AHQ_LIMIT: 1;
  SHADER_LIMIT: 2;
  RETURN_LIMIT: 4;

  -- the progress bounds that the model checks. a run may leave one out, so
  -- that only the other's counters add to the states.
  CHECK_COMMAND: true;
  COMMAND_LIMIT: 7;
  CHECK_FINISH: true;
  FINISH_LIMIT: 17;

  COMMANDS: 1 + 2 * SLOTS + SLOTS * TMAX * 2;
  RESPONSES: 1 + SLOTS * CSLOTS * 3;

type
  Slot: 0..SLOTS-1;
  Cslot: 0..CSLOTS-1;
  Dist: 0..TMAX;
  HitDist: 0..TMAX-1;

  Op: enum { IDLE_WORD, BEGIN_RAY, END_RAY, CAND };
  Kind: enum { IGNORE, ACCEPT, ACCEPT_END };
  RayState: enum { FREE, ACTIVE, ENDED };
  CslotState: enum { IDLE, QUEUED, WAITING, RESPONDING };

  CommandIndex: 0..COMMANDS-1;
  ResponseIndex: 0..RESPONSES-1;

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

    -- environment state: cycles since the request left bank_ahq
    wait: 0..SHADER_LIMIT + SLOTS * CSLOTS;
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
    finish_wait: 0..FINISH_LIMIT;
  end;

  Traversal: record
    allocated: boolean;
    ended: boolean;
    candidates: 0..CANDIDATES;
  end;

var
  -- the skid register; stage R is the buffer's output register
  skid: record
    valid: boolean;
    word: Word;
  end;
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

  -- bank_ahq is a hitbuf_skid: the output register, its skid register and
  -- the space flop
  ahq: record
    valid: boolean;
    slot: Slot;
    cslot: Cslot;
    wait: 0..AHQ_LIMIT;
  end;
  ahq_skid: record
    valid: boolean;
    slot: Slot;
    cslot: Cslot;
  end;
  ahq_space: boolean;

  -- fault 5 only
  ahq_space_lost: boolean;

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

  finish_next: Slot;
  return_wait: 0..RETURN_LIMIT;
  command_wait: 0..COMMAND_LIMIT;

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
    ray[s].cslot[c].wait := 0;
  end;
  undefine ray[s].best;
  undefine ray[s].last_update;
  ray[s].end_owed := false;
  ray[s].end_sent := false;
  ray[s].finish_wait := 0;
end;

-- the inputs of a cycle are numbered, so that a state has few rules to try

function command_word(index: CommandIndex): Word;
var
  w: Word;
  rest: 0..SLOTS * TMAX * 2;
begin
  clear_word(w);
  if index = 0 then
    return w;
  end;
  if index <= SLOTS then
    w.op := BEGIN_RAY;
    w.slot := index - 1;
    return w;
  end;
  if index <= 2 * SLOTS then
    w.op := END_RAY;
    w.slot := index - 1 - SLOTS;
    return w;
  end;
  rest := index - 1 - 2 * SLOTS;
  w.op := CAND;
  w.slot := rest / (TMAX * 2);
  w.t := (rest / 2) % TMAX;
  w.opaque := rest % 2 = 1;
  return w;
end;

function response_slot(index: ResponseIndex): Slot;
begin
  return (index - 1) / (CSLOTS * 3);
end;

function response_cslot(index: ResponseIndex): Cslot;
begin
  return ((index - 1) / 3) % CSLOTS;
end;

function response_kind(index: ResponseIndex): Kind;
begin
  switch (index - 1) % 3
  case 0:
    return IGNORE;
  case 1:
    return ACCEPT;
  else
    return ACCEPT_END;
  end;
end;

function has_candidate(w: Word): boolean;
begin
  return w.op = CAND;
end;

function has_end(w: Word): boolean;
begin
  return w.op = END_RAY;
end;

-- words that traversal, the allocator and the crossbar may send, decided
-- from the number alone because every state tries every number
function legal_command(index: CommandIndex): boolean;
var
  s: Slot;
begin
  if index = 0 then
    return true;
  end;
  if index <= SLOTS then
    return !traversal[index - 1].allocated;
  end;
  if index <= 2 * SLOTS then
    s := index - 1 - SLOTS;
    return traversal[s].allocated & !traversal[s].ended;
  end;
  s := (index - 1 - 2 * SLOTS) / (TMAX * 2);
  return traversal[s].allocated & !traversal[s].ended
         & traversal[s].candidates < CANDIDATES;
end;

-- the shader answers only a request that has left, and answers the oldest
-- within SHADER_LIMIT cycles of its leaving
function oldest_wait(): 0..SHADER_LIMIT + SLOTS * CSLOTS;
var
  oldest: 0..SHADER_LIMIT + SLOTS * CSLOTS;
begin
  oldest := 0;
  for s: Slot do
    for c: Cslot do
      if ray[s].cslot[c].state = WAITING & ray[s].cslot[c].wait > oldest then
        oldest := ray[s].cslot[c].wait;
      end;
    end;
  end;
  return oldest;
end;

function legal_response(index: ResponseIndex): boolean;
var
  s: Slot;
  c: Cslot;
begin
  if index = 0 then
    return !PROGRESS | oldest_wait() < SHADER_LIMIT;
  end;
  s := response_slot(index);
  c := response_cslot(index);
  if ray[s].cslot[c].state != WAITING then
    return false;
  end;
  return !PROGRESS | oldest_wait() < SHADER_LIMIT | ray[s].cslot[c].wait = oldest_wait();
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

function finish_ready(): boolean;
begin
  return exists s: Slot do may_finish(s) endexists;
end;

-- bank_ray takes the lowest ready slot at or above the slot after the last
-- one to finish, else the lowest ready slot
function finish_choice(): Slot;
begin
  if FAULT != 7 then
    for f: Slot do
      if f >= finish_next & may_finish(f) then
        return f;
      end;
    end;
  end;
  for f: Slot do
    if may_finish(f) then
      return f;
    end;
  end;
  error "no slot may finish";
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
                rsp_kind: Kind; drain: boolean; finish_space: boolean);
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
  main_load: boolean;
  input_taken: boolean;
  words_before: boolean;
  s: Slot;
  compare: Dist;
  write_valid: boolean;
  write_slot: Slot;
  write_t: HitDist;
  begin_valid: boolean;
  begin_slot: Slot;
  update_valid: boolean;
  finish_valid: boolean;
  finish_slot: Slot;
  owed_before: boolean;
  dreg_before: array [Slot] of Dist;
  ahq_load: boolean;
begin
  for f: Slot do
    if ray[f].state = FREE then
      undefine dreg_before[f];
    else
      dreg_before[f] := ray[f].dreg;
    end;
  end;
  words_before := skid.valid | stage_r.valid | stage_c.valid;

  -- finish, from the state at the start of the cycle: one slot, and only
  -- while the return path has space
  finish_valid := false;
  if finish_space & finish_ready() then
    finish_valid := true;
    finish_slot := finish_choice();
    owed_before := ray[finish_slot].end_owed;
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
      elsif free_cslot_exists(s) & ahq_space then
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
  main_load := !stage_r.valid | move_r;

  -- write port 1, one commit per cycle, the accept first
  write_valid := commit_rsp | commit_cand;
  if commit_rsp then
    write_slot := rsp_commit.slot;
    write_t := rsp_commit.t;
  elsif commit_cand then
    write_slot := stage_c.word.slot;
    write_t := stage_c.word.t;
  end;

  -- write port 2, tmax at a begin leaving stage R
  begin_valid := move_r & stage_r.word.op = BEGIN_RAY;
  if begin_valid then
    begin_slot := stage_r.word.slot;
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
    if !(FAULT = 6 & rsp_commit.kind = IGNORE) then
      ray[s].cslot[rsp_commit.cslot].state := IDLE;
      undefine ray[s].cslot[rsp_commit.cslot].t;
    end;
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
  if finish_valid then
    s := finish_slot;
    assert !(rsp_read.valid & rsp_read.slot = s) "finish with a response in the read stage";
    assert !owed_before "finish with the end update unsent";
    assert !(rsp_commit.valid & rsp_commit.slot = s) "finish with a response in the commit stage";
    assert !(cbuf_write.valid & cbuf_write.slot = s) "finish with a commit unwritten";
    if ray[s].hit then
      assert ray[s].written = ray[s].dreg "finish returns a stale record";
    else
      assert ray[s].dreg = TMAX "finish without a hit below tmax";
    end;
    clear_ray(s);
    traversal[s].allocated := false;
    traversal[s].ended := false;
    traversal[s].candidates := 0;
    finish_next := (s + 1) % SLOTS;
  end;

  -- any-hit request queue: the output register loads while it is empty or
  -- taken, from the skid register first
  ahq_load := !ahq.valid | drain;
  if drain then
    ray[ahq.slot].cslot[ahq.cslot].state := WAITING;
    ray[ahq.slot].cslot[ahq.cslot].wait := 0;
    if FAULT = 5 then
      ahq_space_lost := true;
    end;
  end;
  if take_cslot then
    s := stage_c.word.slot;
    ray[s].cslot[new_cslot].state := QUEUED;
    ray[s].cslot[new_cslot].t := stage_c.word.t;
  end;
  ahq_space := (ahq_load | !(ahq_skid.valid | take_cslot)) & !ahq_space_lost;
  if ahq_load then
    ahq.wait := 0;
    if ahq_skid.valid then
      assert !take_cslot "request pushed while the skid register is full";
      ahq.valid := true;
      ahq.slot := ahq_skid.slot;
      ahq.cslot := ahq_skid.cslot;
    elsif take_cslot then
      ahq.valid := true;
      ahq.slot := stage_c.word.slot;
      ahq.cslot := new_cslot;
    else
      ahq.valid := false;
      undefine ahq.slot;
      undefine ahq.cslot;
    end;
    ahq_skid.valid := false;
    undefine ahq_skid.slot;
    undefine ahq_skid.cslot;
  else
    if PROGRESS then
      ahq.wait := ahq.wait + 1;
    end;
    if take_cslot then
      ahq_skid.valid := true;
      ahq_skid.slot := stage_c.word.slot;
      ahq_skid.cslot := new_cslot;
    end;
  end;

  -- the shader's waiting time, for requests still unanswered after this edge
  for r: Slot do
    for c: Cslot do
      if PROGRESS & ray[r].cslot[c].state = WAITING & !(rsp_valid & rsp_slot = r & rsp_cslot = c) then
        if ray[r].cslot[c].wait < SHADER_LIMIT + SLOTS * CSLOTS then
          ray[r].cslot[c].wait := ray[r].cslot[c].wait + 1;
        end;
      end;
    end;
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
    ray[rsp_slot].cslot[rsp_cslot].wait := 0;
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

  -- the input skid buffer, as hitbuf_skid: stage R loads from the skid
  -- register or the port while it is empty or moving, and xb_ready is a flop
  input_taken := input.op != IDLE_WORD;
  if input_taken then
    assert xb_ready "word sent while xb_ready is 0";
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
  xb_ready := main_load | !(skid.valid | input_taken);
  if main_load then
    if skid.valid then
      assert !input_taken "word taken while the skid register is full";
      stage_r.valid := true;
      stage_r.word := skid.word;
    elsif input_taken then
      stage_r.valid := true;
      stage_r.word := input;
    else
      stage_r.valid := false;
      clear_word(stage_r.word);
    end;
    skid.valid := false;
    clear_word(skid.word);
  elsif input_taken then
    skid.valid := true;
    skid.word := input;
  end;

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

  -- progress: a word in the bank leaves stage C within COMMAND_LIMIT
  -- cycles, and an ended ray finishes within FINISH_LIMIT cycles
  if PROGRESS then
    if CHECK_COMMAND & words_before & !leave_c then
      assert command_wait < COMMAND_LIMIT "a command word waits past the limit";
      command_wait := command_wait + 1;
    else
      command_wait := 0;
    end;
    for r: Slot do
      if CHECK_FINISH & ray[r].state = ENDED then
        assert ray[r].finish_wait < FINISH_LIMIT "an ended ray waits past the limit to finish";
        ray[r].finish_wait := ray[r].finish_wait + 1;
      end;
    end;

    -- the return path's refusals in a row
    if !finish_space then
      return_wait := return_wait + 1;
    else
      return_wait := 0;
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
  skid.valid := false;
  clear_word(skid.word);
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
  ahq.wait := 0;
  ahq_skid.valid := false;
  undefine ahq_skid.slot;
  undefine ahq_skid.cslot;
  ahq_space := true;
  ahq_space_lost := false;
  cbuf_write.valid := false;
  undefine cbuf_write.slot;
  undefine cbuf_write.t;
  forward.valid := false;
  undefine forward.slot;
  undefine forward.t;
  finish_next := 0;
  return_wait := 0;
  command_wait := 0;
  for s: Slot do
    clear_ray(s);
    traversal[s].allocated := false;
    traversal[s].ended := false;
    traversal[s].candidates := 0;
  end;
end;

-- one cycle's inputs: a command word, a response, whether the any-hit
-- partition takes the entry of bank_ahq, and whether the return path has
-- space for a finish. space is only chosen while a slot may finish. the
-- cheap terms of the guard come first.
ruleset command: CommandIndex; response: ResponseIndex; drain: boolean; finish_space: boolean do
  rule "cycle"
    (drain -> ahq.valid)
    & (command = 0 | xb_ready)
    & (!PROGRESS | !ahq.valid | drain | ahq.wait < AHQ_LIMIT)
    & legal_command(command)
    & legal_response(response)
    & (finish_space | (return_wait < RETURN_LIMIT & finish_ready()))
  ==>
  begin
    if response = 0 then
      cycle(command_word(command), false, 0, 0, IGNORE, drain, finish_space);
    else
      cycle(command_word(command), true, response_slot(response), response_cslot(response),
            response_kind(response), drain, finish_space);
    end;
  end;
end;
