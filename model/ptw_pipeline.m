-- Lookup and allocation pipeline model

const
  WALKERS: 2;
  PAGES: 2;
  SLOTS: 3;
  FIFO_DEPTH: 2;
  STAGES: 5;

  -- The constants below choose the protocol rules, 1 for the rule of the design.
  -- Setting one to 0 brings in a simpler rule that fails, and the checker then
  -- reports the counterexample that the rule of the design prevents.
  CREDIT_COUNTS_PIPELINE: 1;
  MISS_FREE_EXACT: 1;
  FILL_STOPS_GENERATOR: 1;
  GENERATOR_STOPS_AT_ACCEPT: 1;
  ALLOCATION_STOPS_AT_ACCEPT: 1;
  DRAIN_INCLUDES_FILL: 1;
  READY_FROM_RESULT_TABLE: 1;
  COUNT_STARTS_AT_ONE: 1;

type
  page_t: 0..PAGES-1;
  walker_t: 0..WALKERS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  fifo_count_t: 0..FIFO_DEPTH;
  stage_t: 0..STAGES-1;
  age_t: 0..7;
  version_t: 0..1;

  -- pipeline register, stage 0 is G and stage 4 is L4
  stage_rec: record
    valid: boolean;
    slot: slot_t;
    page: page_t;
    must_be_new: boolean;
    age: age_t;
    hit: boolean;
    version: version_t;
  end;

  slot_state_t: enum { S_EMPTY, S_PIPE, S_HIT, S_MISS, S_WAIT };

  slot_rec: record
    state: slot_state_t;
    page: page_t;
    must_be_new: boolean;
    version: version_t;
    walker: walker_t;
    notified: boolean;
  end;

  walker_phase_t: enum { W_IDLE, W_WALKING, W_DONE };

  walker_rec: record
    phase: walker_phase_t;
    key: page_t;
    count: count_t;
    accepting: boolean;
    stale: boolean;
    may_be_old: boolean;
  end;

  result_rec: record
    valid: boolean;
    fault: boolean;
    version: version_t;
    aborted: boolean;
  end;

  entry_rec: record
    valid: boolean;
    version: version_t;
  end;

  fill_rec: record
    valid: boolean;
    page: page_t;
    version: version_t;
  end;

  output_rec: record
    valid: boolean;
    page: page_t;
    must_be_new: boolean;
    version: version_t;
    aborted: boolean;
  end;

  invalidation_phase_t: enum { I_IDLE, I_DRAIN, I_SWEEP, I_WAIT_WALK_CACHES };
  software_t: enum { SW_IDLE, SW_INVALIDATE };

  completion_t: enum { C_NONE, C_OLD, C_NEW, C_FAULT };
  action_t: enum { A_NONE, A_RETRY, A_ABORT, A_INVALIDATE };

var
  pipe: array [stage_t] of stage_rec;
  fill_register: fill_rec;
  fill_port: fill_rec;
  tcache: array [page_t] of entry_rec;

  slots: array [slot_t] of slot_rec;
  occupied: count_t;
  output: output_rec;

  fifo: array [0..FIFO_DEPTH-1] of slot_t;
  fifo_count: fifo_count_t;
  miss_free_late: fifo_count_t;

  walkers: array [walker_t] of walker_rec;
  results: array [walker_t] of result_rec;

  invalidation: invalidation_phase_t;
  sweep_position: page_t;
  walk_caches_swept: boolean;
  invalidated_page: page_t;

  software: software_t;
  version: array [page_t] of version_t;
  changed: boolean;
  invalidation_completed: boolean;
  fault_budget: boolean;
  head_moved: boolean;

function pipeline_empty(): boolean;
begin
  return forall i: stage_t do !pipe[i].valid end;
end;

-- spans in G to L4 that can still push a miss
function may_push(): count_t;
var total: count_t;
begin
  total := 0;
  for i: stage_t do
    if pipe[i].valid & (i < STAGES - 1 | !pipe[i].hit) then
      total := total + 1;
    end;
  end;
  return total;
end;

function head_ready(): boolean;
begin
  if occupied = 0 then
    return false;
  end;
  if slots[0].state = S_HIT then
    return true;
  end;
  if slots[0].state != S_WAIT then
    return false;
  end;
  if READY_FROM_RESULT_TABLE = 0 then
    return slots[0].notified & results[slots[0].walker].valid;
  end;
  return results[slots[0].walker].valid;
end;

function head_faulted(): boolean;
begin
  return head_ready() & slots[0].state = S_WAIT
         & results[slots[0].walker].fault & !results[slots[0].walker].aborted;
end;

function attached(w: walker_t): count_t;
var total: count_t;
begin
  total := 0;
  for s: slot_t do
    if slots[s].state = S_WAIT & slots[s].walker = w then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure clear_stage(i: stage_t);
begin
  undefine pipe[i];
  pipe[i].valid := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := S_EMPTY;
end;

procedure free_walker(w: walker_t);
begin
  undefine walkers[w];
  walkers[w].phase := W_IDLE;
  walkers[w].count := 0;
end;

procedure clear_result(w: walker_t);
begin
  undefine results[w];
  results[w].valid := false;
end;

-- remove the head slot and move every slot reference down by one
procedure pop_head();
begin
  for s: slot_t do
    if s < SLOTS - 1 then
      slots[s] := slots[s + 1];
    end;
  end;
  clear_slot(SLOTS - 1);
  occupied := occupied - 1;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      assert fifo[i] != 0 "head span still in the miss FIFO";
      fifo[i] := fifo[i] - 1;
    end;
  end;
  for i: stage_t do
    if pipe[i].valid then
      assert pipe[i].slot != 0 "head span still in the lookup pipeline";
      pipe[i].slot := pipe[i].slot - 1;
    end;
  end;
end;

  startstate "reset"
    for i: stage_t do
      clear_stage(i);
    end;
    undefine fill_register;
    fill_register.valid := false;
    undefine fill_port;
    fill_port.valid := false;
    for p: page_t do
      undefine tcache[p];
      tcache[p].valid := false;
      version[p] := 0;
    end;
    for s: slot_t do
      clear_slot(s);
    end;
    occupied := 0;
    undefine output;
    output.valid := false;
    undefine fifo;
    fifo_count := 0;
    if MISS_FREE_EXACT = 0 then
      miss_free_late := FIFO_DEPTH;
    else
      undefine miss_free_late;
    end;
    for w: walker_t do
      free_walker(w);
      clear_result(w);
    end;
    invalidation := I_IDLE;
    undefine sweep_position;
    walk_caches_swept := false;
    undefine invalidated_page;
    software := SW_IDLE;
    changed := false;
    invalidation_completed := false;
    fault_budget := true;
    head_moved := false;
  endstartstate;

-- One rule firing is one clock edge. Every unit reads the registers and the
-- inputs of the cycle that the edge ends.
ruleset generate: 0..PAGES do
ruleset event: 0..3*WALKERS do
ruleset command: 0..4 do
ruleset span_ready: boolean do
  rule "clock"
    -- inputs that cannot act this cycle take one value only
    (event = 0
     | (walkers[(event - 1) / 3].phase = W_WALKING
        & ((event - 1) % 3 != 2 | fault_budget)
        & ((event - 1) % 3 != 0 | walkers[(event - 1) / 3].may_be_old)))
    & (command = 0
       | (command = 1 & invalidation != I_IDLE & !walk_caches_swept)
       | (software = SW_IDLE & invalidation = I_IDLE
          & ((command >= 3 & !changed)
             | (command = 1 & head_faulted())
             | (command = 2 & head_faulted() & (!output.valid | span_ready)))))
    & (!span_ready | output.valid)
  ==>
  var completing: walker_t;
  var completion: completion_t;
  var action: action_t;
  var action_page: page_t;
  var walk_sweep_ends: boolean;
  var accept: boolean;
  var issue: boolean;
  var releasing: boolean;
  var release_walker: walker_t;
  var allocating: boolean;
  var attach: boolean;
  var chosen: walker_t;
  var head_slot: slot_t;
  var push: boolean;
  var push_slot: slot_t;
  var fill_now: boolean;
  var stall: boolean;
  var next_pipe: array [stage_t] of stage_rec;
  var moving: boolean;
  var leaving: boolean;
  var popping: boolean;
  var delta: array [walker_t] of 0..2;
  var minus: array [walker_t] of 0..1;
  var was_walking: array [walker_t] of boolean;
  var was_busy: array [walker_t] of boolean;
  var fifo_count_before: fifo_count_t;
  begin
    -- keep the walker state from before the edge for the acceptance
    for w: walker_t do
      was_walking[w] := walkers[w].phase = W_WALKING;
      was_busy[w] := walkers[w].phase != W_IDLE;
    end;
    fifo_count_before := fifo_count;

    -- decode this cycle
    if event = 0 then
      completion := C_NONE;
      completing := 0;
    else
      completing := (event - 1) / 3;
      switch (event - 1) % 3
        case 0: completion := C_OLD;
        case 1: completion := C_NEW;
        case 2: completion := C_FAULT;
      end;
    end;
    walk_sweep_ends := command = 1 & invalidation != I_IDLE;
    action_page := 0;
    switch command
      case 0: action := A_NONE;
      case 1:
        if invalidation != I_IDLE then
          action := A_NONE;
        else
          action := A_RETRY;
        end;
      case 2: action := A_ABORT;
      case 3: action := A_INVALIDATE;
      case 4:
        action := A_INVALIDATE;
        action_page := 1;
    end;
    accept := action = A_INVALIDATE;
    fill_now := completion != C_NONE & completion != C_FAULT & !walkers[completing].stale;
    leaving := output.valid & span_ready;
    undefine release_walker;
    undefine chosen;
    undefine push_slot;
    undefine head_slot;
    for w: walker_t do
      delta[w] := 0;
      minus[w] := 0;
    end;

    -- check the macro port
    assert !(fill_port.valid & pipe[1].valid) "fill and lookup on the macro port in one cycle";
    assert !(fill_port.valid & invalidation = I_SWEEP) "fill and sweep on the macro port in one cycle";

    -- stall the pipeline on a full miss FIFO (naive credit only)
    stall := CREDIT_COUNTS_PIPELINE = 0 & pipe[STAGES-1].valid & !pipe[STAGES-1].hit
             & fifo_count = FIFO_DEPTH;

    -- generator issue
    issue := generate != 0 & !stall
             & occupied < SLOTS
             & invalidation = I_IDLE
             & !(accept & GENERATOR_STOPS_AT_ACCEPT = 1)
             & !(fill_now & FILL_STOPS_GENERATOR = 1);
    if CREDIT_COUNTS_PIPELINE = 1 then
      if MISS_FREE_EXACT = 1 then
        issue := issue & FIFO_DEPTH - fifo_count > may_push();
      else
        issue := issue & miss_free_late > may_push();
      end;
    else
      issue := issue & fifo_count < FIFO_DEPTH;
    end;

    -- queue head into the output register
    moving := false;
    releasing := false;
    popping := false;
    if (!output.valid | leaving) & head_ready() & !head_faulted() then
      moving := true;
    end;
    if action = A_ABORT then
      moving := true;
    end;

    -- allocation stage
    allocating := false;
    attach := false;
    if fifo_count > 0 & invalidation = I_IDLE
       & !(accept & ALLOCATION_STOPS_AT_ACCEPT = 1) then
      head_slot := fifo[0];
      for w: walker_t do
        if !attach & walkers[w].phase != W_IDLE & walkers[w].accepting
           & walkers[w].key = slots[head_slot].page then
          chosen := w;
          attach := true;
        end;
      end;
      if !attach then
        for w: walker_t do
          if !allocating & walkers[w].phase = W_IDLE then
            chosen := w;
            allocating := true;
          end;
        end;
      end;
      allocating := allocating | attach;
    end;

    -- pipeline push into the miss FIFO from L4
    push := pipe[STAGES-1].valid & !pipe[STAGES-1].hit & !stall;
    if push then
      push_slot := pipe[STAGES-1].slot;
    end;

    -- edge: translation cache write from the fill port
    if fill_port.valid then
      tcache[fill_port.page].valid := true;
      tcache[fill_port.page].version := fill_port.version;
    end;
    fill_port := fill_register;
    if fill_now then
      fill_register.valid := true;
      fill_register.page := walkers[completing].key;
      if completion = C_OLD then
        fill_register.version := 0;
      else
        fill_register.version := version[walkers[completing].key];
      end;
    else
      undefine fill_register;
      fill_register.valid := false;
    end;

    -- edge: queue write from L4
    if pipe[STAGES-1].valid & !stall then
      alias span: pipe[STAGES-1] do
        assert slots[span.slot].state = S_PIPE "queue write to a slot that is not in the pipeline";
        if span.hit then
          assert span.age + 1 <= 5 "hit reaches the queue later than five cycles after G";
          slots[span.slot].state := S_HIT;
          slots[span.slot].version := span.version;
        else
          slots[span.slot].state := S_MISS;
        end;
      endalias;
    end;

    -- edge: lookup pipeline advances
    for i: stage_t do
      next_pipe[i] := pipe[i];
    end;
    if !stall then
      for i: stage_t do
        if i = 0 then
          clear_stage(0);
          if issue then
            pipe[0].valid := true;
            pipe[0].slot := occupied;
            pipe[0].page := generate - 1;
            pipe[0].must_be_new := accept | (changed & (invalidation_completed | invalidation != I_IDLE));
            pipe[0].age := 0;
            undefine pipe[0].hit;
            undefine pipe[0].version;
          end;
        else
          pipe[i] := next_pipe[i - 1];
          if pipe[i].valid then
            pipe[i].age := next_pipe[i - 1].age + 1;
          end;
        end;
      end;
      -- macros capture the index at the L2 edge, tag compare result is known from L4
      if pipe[2].valid then
        pipe[2].hit := tcache[pipe[2].page].valid;
        if tcache[pipe[2].page].valid then
          pipe[2].version := tcache[pipe[2].page].version;
        end;
      end;
      if issue then
        slots[occupied].state := S_PIPE;
        slots[occupied].page := generate - 1;
        slots[occupied].must_be_new := pipe[0].must_be_new;
        undefine slots[occupied].version;
        undefine slots[occupied].walker;
        undefine slots[occupied].notified;
        occupied := occupied + 1;
      end;
    else
      for i: stage_t do
        if pipe[i].valid & pipe[i].age < 7 then
          pipe[i].age := pipe[i].age + 1;
        end;
      end;
    end;

    -- edge: allocation writes the walker and the slot
    if allocating then
      alias span: slots[head_slot] do
        assert span.state = S_MISS "allocation before the slot was written";
        span.state := S_WAIT;
        span.walker := chosen;
        if READY_FROM_RESULT_TABLE = 0 then
          span.notified := false;
        end;
      endalias;
      if attach then
        delta[chosen] := 1;
      else
        walkers[chosen].phase := W_WALKING;
        walkers[chosen].key := slots[head_slot].page;
        walkers[chosen].count := COUNT_STARTS_AT_ONE;
        walkers[chosen].accepting := true;
        walkers[chosen].stale := false;
        walkers[chosen].may_be_old := !invalidation_completed;
        clear_result(chosen);
      end;
      for i: 0..FIFO_DEPTH-2 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      undefine fifo[fifo_count - 1];
      fifo_count := fifo_count - 1;
    end;
    if push then
      assert fifo_count < FIFO_DEPTH "miss FIFO overflow";
      fifo[fifo_count] := push_slot;
      fifo_count := fifo_count + 1;
    end;

    -- edge: completion bus writes the result table
    if completion != C_NONE then
      alias w: completing do
        results[w].valid := true;
        results[w].aborted := false;
        results[w].fault := completion = C_FAULT;
        if completion = C_FAULT then
          fault_budget := false;
          undefine results[w].version;
          walkers[w].accepting := false;
        elsif completion = C_OLD then
          results[w].version := 0;
        else
          results[w].version := version[walkers[w].key];
        end;
        walkers[w].phase := W_DONE;
        if READY_FROM_RESULT_TABLE = 0 then
          for s: slot_t do
            if slots[s].state = S_WAIT & slots[s].walker = w & !(allocating & s = head_slot) then
              slots[s].notified := true;
            end;
          end;
        end;
      endalias;
    end;

    -- edge: software retry restarts the head walk
    if action = A_RETRY then
      alias w: slots[0].walker do
        clear_result(w);
        walkers[w].phase := W_WALKING;
        walkers[w].accepting := true;
        walkers[w].stale := false;
        walkers[w].may_be_old := !invalidation_completed;
      endalias;
    end;

    -- edge: output register
    if leaving then
      if !output.aborted & output.must_be_new then
        assert output.version = version[output.page]
          "span generated after the invalidation leaves with the old translation";
      end;
      undefine output;
      output.valid := false;
    end;
    if moving then
      output.valid := true;
      output.page := slots[0].page;
      output.must_be_new := slots[0].must_be_new;
      if action = A_ABORT | (slots[0].state = S_WAIT & results[slots[0].walker].aborted) then
        output.aborted := true;
        undefine output.version;
        if action = A_ABORT then
          results[slots[0].walker].aborted := true;
        end;
      else
        output.aborted := false;
        if slots[0].state = S_HIT then
          output.version := slots[0].version;
        else
          output.version := results[slots[0].walker].version;
        end;
      end;
      if slots[0].state = S_WAIT then
        minus[slots[0].walker] := 1;
      end;
      popping := true;
    end;

    -- scenarios the run must reach
    cover "attach in the completion cycle"
      attach & completion != C_NONE & completing = chosen;
    cover "attach after the walk ended" attach & walkers[chosen].phase = W_DONE;
    cover "attach and release in one cycle"
      exists w: walker_t do delta[w] = 1 & minus[w] = 1 end;
    cover "completion in the acceptance cycle" accept & fill_now;
    cover "fault at the head, every walker held, invalidation running"
      head_faulted() & invalidation != I_IDLE & fifo_count > 0
      & forall w: walker_t do walkers[w].phase != W_IDLE end;
    cover "retry after the invalidation" action = A_RETRY & invalidation_completed;
    cover "abort with another dependent waiting"
      action = A_ABORT & walkers[slots[0].walker].count > 1;
    cover "miss FIFO full" fifo_count = FIFO_DEPTH;

    -- edge: dependents count, attach and release together
    for w: walker_t do
      if delta[w] != 0 | minus[w] != 0 then
        assert walkers[w].count + delta[w] >= minus[w] "release below zero";
        walkers[w].count := walkers[w].count + delta[w] - minus[w];
      end;
      if walkers[w].phase = W_DONE & walkers[w].count = 0 then
        free_walker(w);
        clear_result(w);
      end;
    end;
    head_moved := popping;
    if popping then
      pop_head();
    end;

    -- edge: invalidation control
    if accept then
      changed := true;
      version[action_page] := 1;
      invalidated_page := action_page;
      software := SW_INVALIDATE;
      for w: walker_t do
        if was_walking[w] & !(completion != C_NONE & completing = w) then
          walkers[w].stale := true;
        end;
        if was_busy[w] then
          walkers[w].accepting := false;
        end;
      end;
      invalidation := I_DRAIN;
      walk_caches_swept := false;
    else
      switch invalidation
        case I_DRAIN:
          if pipeline_empty()
             & (DRAIN_INCLUDES_FILL = 0 | (!fill_register.valid & !fill_port.valid)) then
            invalidation := I_SWEEP;
            sweep_position := 0;
          end;
        case I_SWEEP:
          if sweep_position = invalidated_page then
            undefine tcache[sweep_position];
            tcache[sweep_position].valid := false;
          end;
          if sweep_position = PAGES - 1 then
            undefine sweep_position;
            invalidation := I_WAIT_WALK_CACHES;
          else
            sweep_position := sweep_position + 1;
          end;
        case I_WAIT_WALK_CACHES:
          if walk_caches_swept then
            invalidation := I_IDLE;
            walk_caches_swept := false;
            undefine invalidated_page;
            invalidation_completed := true;
            software := SW_IDLE;
          end;
      end;
      if walk_sweep_ends then
        walk_caches_swept := true;
      end;
    end;

    -- edge: registered free count, one cycle late
    if MISS_FREE_EXACT = 0 then
      miss_free_late := FIFO_DEPTH - fifo_count_before;
    end;
  endrule;
endruleset;
endruleset;
endruleset;
endruleset;

-- ownership and dependents count
invariant "waiting span owns a live walker of its key"
  forall s: slot_t do
    slots[s].state != S_WAIT
    | (walkers[slots[s].walker].phase != W_IDLE
       & walkers[slots[s].walker].key = slots[s].page)
  end;

invariant "dependents count equals waiting spans"
  forall w: walker_t do
    walkers[w].count = attached(w)
  end;

-- a span whose walk has ended can leave once it is at the head
invariant "waiting span sees its walk result"
  forall s: slot_t do
    slots[s].state != S_WAIT | !results[slots[s].walker].valid
    | READY_FROM_RESULT_TABLE = 1 | slots[s].notified
  end;

-- no old translation in the cache after the command
invariant "no old translation after the invalidation"
  !invalidation_completed
  | ((forall p: page_t do !tcache[p].valid | tcache[p].version = version[p] end)
     & (!fill_register.valid | fill_register.version = version[fill_register.page])
     & (!fill_port.valid | fill_port.version = version[fill_port.page]));

-- progress
-- The head has moved at the last edge, or the queue is empty. Reaching this
-- from every state means that no span waits forever.
liveness "head moves" head_moved | occupied = 0;
liveness "invalidation completes" invalidation = I_IDLE;
