-- messages between the banks' request queues, the any-hit partition's tags,
-- the shader and rst_n. each rule is one message or one local step.

const
  BANKS: 2;
  CSLOTS: 1;
  TAGS: 2;
  GENERATIONS: 2;
  CHANNEL: 2;

  -- false: a duplicate response reaches the unit before its index has been
  -- issued twice more. true: it may come at any later time.
  LATE_DUPLICATES: false;

  -- true: traversal may stop sending new work at any step, and from then on
  -- every order of the remaining steps must drain the unit within
  -- DRAIN_LIMIT steps
  PROGRESS: false;
  DRAIN_LIMIT: 18;

  -- 0 is the plan. 1 leaves a response that fails the tag check on the
  -- channel, so that it arrives again and again
  FAULT: 0;

type
  Bank: 0..BANKS-1;
  Cslot: 0..CSLOTS-1;
  Index: 0..TAGS-1;
  Generation: 0..GENERATIONS-1;
  Position: scalarset(CHANNEL);
  QueuePosition: 0..CSLOTS-1;

  Kind: enum { IGNORE, ACCEPT, ACCEPT_END, ERROR_KIND };
  RayState: enum { FREE, ACTIVE, ENDED };
  CslotState: enum { IDLE, QUEUED, OUTSTANDING, RESPONDING };

  CandidateSlot: record
    state: CslotState;
    index: Index;
    kind: Kind;
  end;

  BankState: record
    ray: RayState;
    end_search: boolean;
    pending_end: boolean;
    cslot: array [Cslot] of CandidateSlot;
    queue: array [QueuePosition] of Cslot;
    queue_count: 0..CSLOTS;
  end;

  TableEntry: record
    bank: Bank;
    cslot: Cslot;
  end;

  Response: record
    valid: boolean;
    index: Index;
    generation: Generation;
    kind: Kind;

    -- checker state: the response answers the request now outstanding
    live: boolean;
    reissues: 0..2;
  end;

  ShaderRequest: record
    valid: boolean;
    generation: Generation;
  end;

var
  bank: array [Bank] of BankState;
  outstanding: array [Index] of boolean;
  generation: array [Index] of Generation;
  table: array [Index] of TableEntry;
  shader: array [Index] of ShaderRequest;
  channel: array [Position] of Response;
  resets_left: 0..1;
  draining: boolean;
  drain_steps: 0..DRAIN_LIMIT;

procedure clear_cslot(b: Bank; c: Cslot);
begin
  bank[b].cslot[c].state := IDLE;
  undefine bank[b].cslot[c].index;
  undefine bank[b].cslot[c].kind;
end;

procedure clear_response(p: Position);
begin
  channel[p].valid := false;
  undefine channel[p].index;
  undefine channel[p].generation;
  undefine channel[p].kind;
  undefine channel[p].live;
  undefine channel[p].reissues;
end;

procedure reset_all();
begin
  for b: Bank do
    bank[b].ray := FREE;
    bank[b].end_search := false;
    bank[b].pending_end := false;
    for c: Cslot do
      clear_cslot(b, c);
    end;
    for q: QueuePosition do
      undefine bank[b].queue[q];
    end;
    bank[b].queue_count := 0;
  end;
  for i: Index do
    outstanding[i] := false;
    generation[i] := 0;
    undefine table[i];
    shader[i].valid := false;
    undefine shader[i].generation;
  end;

  -- the shader discards every request and response of before the reset
  for p: Position do
    clear_response(p);
  end;
end;

function drained(): boolean;
begin
  return forall b: Bank do bank[b].ray = FREE endforall
         & forall i: Index do !outstanding[i] endforall
         & forall p: Position do !channel[p].valid endforall;
end;

-- every step after traffic stops counts toward the drain limit
procedure step();
begin
  if draining then
    assert drain_steps < DRAIN_LIMIT "the unit does not drain within the limit";
    drain_steps := drain_steps + 1;
  end;
end;

function free_positions(): 0..CHANNEL;
var
  count: 0..CHANNEL;
begin
  count := 0;
  for p: Position do
    if !channel[p].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate "reset"
begin
  reset_all();
  resets_left := 1;
  draining := false;
  drain_steps := 0;
end;

-- from here on traversal begins no ray and sends no candidate, but still
-- ends its rays, and the shader still answers
rule "traffic stops"
  PROGRESS & !draining
==>
begin
  draining := true;
end;

-- keeps a drained unit from counting as stuck
rule "drained"
  draining & drained()
==>
begin
end;

-- traversal and the bank's stage C

ruleset b: Bank do
  rule "ray begins"
    bank[b].ray = FREE & !draining
  ==>
  begin
    step();
    bank[b].ray := ACTIVE;
  end;

  rule "ray ends"
    bank[b].ray = ACTIVE
  ==>
  begin
    step();
    bank[b].ray := ENDED;
  end;

  rule "end update sent"
    bank[b].pending_end
  ==>
  begin
    step();
    assert bank[b].ray != FREE "end update of a freed slot";
    bank[b].pending_end := false;
  end;

  rule "ray finishes"
    bank[b].ray = ENDED
    & !bank[b].pending_end
    & forall c: Cslot do bank[b].cslot[c].state = IDLE endforall
  ==>
  begin
    step();
    bank[b].ray := FREE;
    bank[b].end_search := false;
  end;
end;

ruleset b: Bank; c: Cslot do
  rule "closer non-opaque candidate takes a candidate slot"
    bank[b].ray = ACTIVE
    & !bank[b].end_search
    & bank[b].cslot[c].state = IDLE
    & bank[b].queue_count < CSLOTS
    & !draining
  ==>
  begin
    step();
    bank[b].cslot[c].state := QUEUED;
    bank[b].queue[bank[b].queue_count] := c;
    bank[b].queue_count := bank[b].queue_count + 1;
  end;

  rule "response leaves the commit stage"
    bank[b].cslot[c].state = RESPONDING
  ==>
  begin
    step();
    assert bank[b].ray != FREE "response for a freed slot";
    if bank[b].cslot[c].kind = ACCEPT_END then
      bank[b].end_search := true;
      bank[b].pending_end := true;
    end;
    clear_cslot(b, c);
  end;
end;

-- ah_arb and ah_tags: a request takes any free index

ruleset b: Bank; i: Index do
  rule "request issued"
    bank[b].queue_count > 0 & !outstanding[i]
  ==>
  var
    c: Cslot;
  begin
    step();
    c := bank[b].queue[0];
    assert bank[b].cslot[c].state = QUEUED "queue entry for a slot not queued";
    for q: QueuePosition do
      if q + 1 < bank[b].queue_count then
        bank[b].queue[q] := bank[b].queue[q + 1];
      end;
    end;
    bank[b].queue_count := bank[b].queue_count - 1;
    undefine bank[b].queue[bank[b].queue_count];

    outstanding[i] := true;
    table[i].bank := b;
    table[i].cslot := c;
    bank[b].cslot[c].state := OUTSTANDING;
    bank[b].cslot[c].index := i;
    assert !shader[i].valid "shader holds a request for a free index";
    shader[i].valid := true;
    shader[i].generation := generation[i];

    for p: Position do
      if channel[p].valid then
        if channel[p].index = i then
          assert !channel[p].live "live response for a free index";
          if !LATE_DUPLICATES & channel[p].reissues = 1 then
            -- the shader's duplicate comes within one reissue of its index
            clear_response(p);
          else
            channel[p].reissues := channel[p].reissues + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- the shader answers late, in any order, may duplicate and may answer kind 3

ruleset i: Index; k: Kind; copies: 1..2 do
  rule "shader answers"
    shader[i].valid & free_positions() >= copies
  ==>
  var
    placed: 0..2;
  begin
    step();
    placed := 0;
    for p: Position do
      if !channel[p].valid & placed < copies then
        channel[p].valid := true;
        channel[p].index := i;
        channel[p].generation := shader[i].generation;
        channel[p].kind := k;
        channel[p].live := true;
        channel[p].reissues := 0;
        placed := placed + 1;
      end;
    end;
    shader[i].valid := false;
    undefine shader[i].generation;
  end;
end;

-- ah_rsp: the tag is checked against the flops before the table is read

ruleset p: Position do
  rule "response arrives"
    channel[p].valid
  ==>
  var
    i: Index;
    b: Bank;
    c: Cslot;
  begin
    step();
    i := channel[p].index;
    if outstanding[i] & generation[i] = channel[p].generation then
      assert channel[p].live "response acts on a reissued request";
      b := table[i].bank;
      c := table[i].cslot;
      assert bank[b].cslot[c].state = OUTSTANDING "response for a slot not waiting";
      assert bank[b].cslot[c].index = i "response for another slot's tag";
      assert !shader[i].valid "response before the shader took the request";
      bank[b].cslot[c].state := RESPONDING;
      undefine bank[b].cslot[c].index;

      -- kind 3 on a valid tag is an ignore and an error
      if channel[p].kind = ERROR_KIND then
        bank[b].cslot[c].kind := IGNORE;
      else
        bank[b].cslot[c].kind := channel[p].kind;
      end;

      outstanding[i] := false;
      generation[i] := (generation[i] + 1) % GENERATIONS;
      undefine table[i];
      for q: Position do
        if q != p & channel[q].valid then
          if channel[q].index = i then
            channel[q].live := false;
          end;
        end;
      end;
    else
      assert !channel[p].live "the answer to an outstanding request is dropped";
      if FAULT = 1 then
        return;
      end;
    end;
    clear_response(p);
  end;
end;

rule "rst_n"
  resets_left > 0
==>
begin
  step();
  reset_all();
  resets_left := 0;
end;

-- ownership

invariant "a tag index has one owner"
  forall i: Index do
    (outstanding[i] ->
      (bank[table[i].bank].cslot[table[i].cslot].state = OUTSTANDING
       & bank[table[i].bank].cslot[table[i].cslot].index = i))
    & forall b: Bank do forall c: Cslot do
        (bank[b].cslot[c].state = OUTSTANDING & bank[b].cslot[c].index = i)
          -> (outstanding[i] & table[i].bank = b & table[i].cslot = c)
      endforall endforall
  endforall;

invariant "a queued candidate slot is in its queue once"
  forall b: Bank do forall c: Cslot do
    (bank[b].cslot[c].state = QUEUED) =
      exists q: QueuePosition do
        q < bank[b].queue_count & bank[b].queue[q] = c
      endexists
  endforall endforall;

invariant "a free slot owns nothing"
  forall b: Bank do
    bank[b].ray = FREE ->
      (!bank[b].pending_end
       & forall c: Cslot do bank[b].cslot[c].state = IDLE endforall)
  endforall;

invariant "the shader holds only outstanding requests"
  forall i: Index do
    shader[i].valid -> (outstanding[i] & shader[i].generation = generation[i])
  endforall;

-- every request is answered or cancelled and every ray finishes

liveness "unit drains"
  drained();
