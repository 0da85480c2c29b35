-- Walker protocol message model

const
  WALKERS: 2;
  PAGES: 2;
  GPAS: 2;
  SLOTS: 3;
  FIFO_DEPTH: 2;

  -- The constants below choose the protocol rules, 1 for the rule of the design.
  -- Setting one to 0 brings in a simpler rule that fails, and the checker then
  -- reports the counterexample that the rule of the design prevents.
  COUNT_STARTS_AT_ONE: 1;
  NO_WALK_DURING_INVALIDATION: 1;
  SWEEP_WAITS_FOR_FILLS: 1;
  PAGE_COMMAND_SWEEPS_VMID: 1;
  FAULT_WAITS_FOR_ACK: 1;
  FAILED_HIT_WALKS: 1;
  MERGE_STOPS_AT_FAULT: 1;

type
  page_t: 0..PAGES-1;
  gpa_t: 0..GPAS-1;
  walker_t: 0..WALKERS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  fifo_count_t: 0..FIFO_DEPTH;
  version_t: 0..1;

  fault_t: enum { F_NONE, F_GUEST, F_HOST, F_BUS, F_PERMISSION };

  translation_t: record
    gpa: gpa_t;
    version: version_t;
    writable: boolean;
  end;

  guest_entry_t: record
    present: boolean;
    gpa: gpa_t;
  end;

  host_entry_t: record
    present: boolean;
    version: version_t;
    writable: boolean;
  end;

  slot_state_t: enum { S_EMPTY, S_HIT, S_MISS, S_ATTACHED, S_HIT_FAULT };

  span_rec: record
    state: slot_state_t;
    page: page_t;
    write: boolean;
    must_be_new: boolean;
    walker: walker_t;
  end;

  walker_phase_t: enum { W_FREE, W_GUEST_READ, W_HOST_READ, W_DONE };

  walker_rec: record
    phase: walker_phase_t;
    key: page_t;
    count: count_t;
    accepting: boolean;
    stale: boolean;
    gpa: gpa_t;
  end;

  result_rec: record
    valid: boolean;
    fault: fault_t;
    data: translation_t;
    aborted: boolean;
  end;

  read_response_rec: record
    valid: boolean;
    guest: guest_entry_t;
    host: host_entry_t;
  end;

  cache_entry_rec: record
    valid: boolean;
    data: translation_t;
  end;

  host_cache_entry_rec: record
    valid: boolean;
    entry: host_entry_t;
  end;

  fill_rec: record
    valid: boolean;
    page: page_t;
    data: translation_t;
  end;

  walk_cache_fill_rec: record
    valid: boolean;
    gpa: gpa_t;
    entry: host_entry_t;
  end;

  command_kind_t: enum { K_PAGE, K_VMID };

  invalidate_rec: record
    valid: boolean;
    kind: command_kind_t;
    page: page_t;
  end;

  head_command_t: enum { H_NONE, H_RETRY, H_ABORT };

  invalidation_phase_t: enum { I_IDLE, I_DRAIN, I_WAIT_WALK_CACHES };
  walk_sweep_phase_t: enum { WS_IDLE, WS_WAIT_FILLS, WS_DONE };
  queue_fault_t: enum { QF_IDLE, QF_PRESENTED, QF_WAIT_ACK };
  software_t: enum { SW_IDLE, SW_FAULT, SW_WAIT_INVALIDATE, SW_WAIT_COMMAND };

var
  -- memory and its one change
  guest: array [page_t] of guest_entry_t;
  host: array [gpa_t] of host_entry_t;
  changed: boolean;
  old_data: array [page_t] of translation_t;
  old_present: array [page_t] of boolean;
  bus_error_budget: boolean;
  permission_config: boolean;

  -- span queue, head at index 0
  slots: array [slot_t] of span_rec;
  occupied: count_t;

  -- miss FIFO
  fifo: array [0..FIFO_DEPTH-1] of slot_t;
  fifo_count: fifo_count_t;

  -- walkers and result table
  walkers: array [walker_t] of walker_rec;
  results: array [walker_t] of result_rec;

  -- caches
  tcache: array [page_t] of cache_entry_rec;
  ntlb: array [gpa_t] of host_cache_entry_rec;

  -- channels
  read_response: array [walker_t] of read_response_rec;
  fill: fill_rec;
  walk_cache_fill: walk_cache_fill_rec;
  retry: array [walker_t] of boolean;
  invalidate_message: invalidate_rec;
  invalidate_done_message: boolean;
  fault_message: boolean;
  head_command_message: head_command_t;
  command_done_message: boolean;
  ack_low_message: boolean;

  -- invalidation controller
  invalidation: invalidation_phase_t;
  command: invalidate_rec;
  walk_sweep: walk_sweep_phase_t;
  invalidation_budget: boolean;
  invalidation_completed: boolean;

  -- fault presentation and software
  queue_fault: queue_fault_t;
  software: software_t;
  software_retry_after: boolean;
  software_fault_latched: boolean;
  head_moved: boolean;

-- translation of a page in memory now
function is_current(page: page_t; data: translation_t): boolean;
begin
  return data.gpa = guest[page].gpa
         & data.version = host[guest[page].gpa].version
         & data.writable = host[guest[page].gpa].writable;
end;

function current_present(page: page_t): boolean;
begin
  return guest[page].present & host[guest[page].gpa].present;
end;

function walk_fault(fault: fault_t): boolean;
begin
  return fault = F_GUEST | fault = F_HOST | fault = F_BUS;
end;

function attached(w: walker_t): count_t;
var total: count_t;
begin
  total := 0;
  for s: slot_t do
    if slots[s].state = S_ATTACHED & slots[s].walker = w then
      total := total + 1;
    end;
  end;
  return total;
end;

-- check the translation that a span leaves with
procedure check_data(page: page_t; must_be_new: boolean; data: translation_t);
begin
  assert (is_current(page, data) & current_present(page))
         | (changed & data = old_data[page] & old_present[page])
    "span carries a translation of another page";
  if must_be_new then
    assert is_current(page, data) & current_present(page)
      "span generated after the invalidation carries the old translation";
  end;
end;

procedure free_walker(w: walker_t);
begin
  undefine walkers[w];
  walkers[w].phase := W_FREE;
  walkers[w].count := 0;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := S_EMPTY;
end;

-- remove the head span and move every reference down by one
procedure pop_head();
begin
  for s: slot_t do
    if s < SLOTS - 1 then
      slots[s] := slots[s + 1];
    end;
  end;
  clear_slot(SLOTS - 1);
  occupied := occupied - 1;
  head_moved := true;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      assert fifo[i] != 0 "head span still in the miss FIFO";
      fifo[i] := fifo[i] - 1;
    end;
  end;
end;

-- release from the head, applied to the walker's count at once
procedure send_release(w: walker_t);
begin
  if walkers[w].phase = W_FREE | walkers[w].count = 0 then
    error "release for a walker with no dependent";
  end;
  walkers[w].count := walkers[w].count - 1;
  if walkers[w].count = 0 then
    if walkers[w].phase != W_DONE then
      error "walker loses its last dependent while it walks";
    end;
    free_walker(w);
  end;
end;

-- memory is read when the request leaves, the walker takes the answer later
procedure send_read(w: walker_t; is_host: boolean; page: page_t; gpa: gpa_t);
begin
  assert !read_response[w].valid "second read outstanding";
  read_response[w].valid := true;
  if is_host then
    undefine read_response[w].guest;
    read_response[w].host := host[gpa];
  else
    read_response[w].guest := guest[page];
    undefine read_response[w].host;
  end;
end;

procedure clear_result(w: walker_t);
begin
  undefine results[w];
  results[w].valid := false;
end;

-- completion bus: result table, cache fill, merge state
procedure complete(w: walker_t; fault: fault_t; data: translation_t);
begin
  results[w].valid := true;
  results[w].fault := fault;
  results[w].aborted := false;
  if fault = F_NONE then
    results[w].data := data;
  else
    undefine results[w].data;
  end;
  if fault != F_NONE & MERGE_STOPS_AT_FAULT = 1 then
    walkers[w].accepting := false;
  end;
  if fault = F_NONE & !walkers[w].stale then
    assert !fill.valid "fill register busy";
    fill.valid := true;
    fill.page := walkers[w].key;
    fill.data := data;
  end;
  walkers[w].phase := W_DONE;
  undefine walkers[w].gpa;
  if walkers[w].count = 0 then
    free_walker(w);
  end;
end;

procedure send_command(kind: command_kind_t; page: page_t);
begin
  invalidate_message.valid := true;
  invalidate_message.kind := kind;
  if kind = K_PAGE then
    invalidate_message.page := page;
  else
    undefine invalidate_message.page;
  end;
  invalidation_budget := false;
  software := SW_WAIT_INVALIDATE;
end;

-- the page is the only present page that maps this guest physical page
function only_reader(gpa: gpa_t; page: page_t): boolean;
begin
  return guest[page].gpa = gpa
         & forall q: page_t do q = page | !guest[q].present | guest[q].gpa != gpa end;
end;

procedure record_old_data();
begin
  for p: page_t do
    old_data[p].gpa := guest[p].gpa;
    old_data[p].version := host[guest[p].gpa].version;
    old_data[p].writable := host[guest[p].gpa].writable;
    old_present[p] := current_present(p);
  end;
  changed := true;
end;

-- start states: one fault source on page 1, or both pages on one guest physical page
ruleset config: 1..5 do
  startstate "configuration"
    permission_config := config = 4;
    for p: page_t do
      guest[p].present := true;
      guest[p].gpa := p;
    end;
    for g: gpa_t do
      host[g].present := true;
      host[g].version := 0;
      host[g].writable := true;
    end;
    bus_error_budget := false;
    switch config
      case 1:
        guest[1].gpa := 0;
      case 2:
        guest[1].present := false;
      case 3:
        host[1].present := false;
      case 4:
        host[1].writable := false;
      case 5:
        bus_error_budget := true;
    end;
    changed := false;
    undefine old_data;
    undefine old_present;

    for s: slot_t do
      clear_slot(s);
    end;
    occupied := 0;
    undefine fifo;
    fifo_count := 0;

    for w: walker_t do
      free_walker(w);
      clear_result(w);
      undefine read_response[w];
      read_response[w].valid := false;
      retry[w] := false;
    end;

    for p: page_t do
      undefine tcache[p];
      tcache[p].valid := false;
    end;
    for g: gpa_t do
      undefine ntlb[g];
      ntlb[g].valid := false;
    end;

    undefine fill;
    fill.valid := false;
    undefine walk_cache_fill;
    walk_cache_fill.valid := false;
    undefine invalidate_message;
    invalidate_message.valid := false;
    invalidate_done_message := false;
    fault_message := false;
    head_command_message := H_NONE;
    command_done_message := false;
    ack_low_message := false;

    invalidation := I_IDLE;
    undefine command;
    command.valid := false;
    walk_sweep := WS_IDLE;
    invalidation_budget := true;
    invalidation_completed := false;

    queue_fault := QF_IDLE;
    software := SW_IDLE;
    software_retry_after := false;
    software_fault_latched := false;
    head_moved := false;
  endstartstate;
endruleset;

-- span generator and translation cache lookup
ruleset page: page_t do
  ruleset write: boolean do
    rule "generate span"
      invalidation = I_IDLE
      & (!write | (permission_config & page = 1))
      & occupied < SLOTS
      & fifo_count < FIFO_DEPTH
    ==>
    begin
      alias span: slots[occupied] do
        span.page := page;
        span.write := write;
        span.must_be_new := changed & invalidation_completed;
        undefine span.walker;
        if tcache[page].valid & (!write | tcache[page].data.writable) then
          check_data(page, span.must_be_new, tcache[page].data);
          span.state := S_HIT;
        elsif tcache[page].valid & FAILED_HIT_WALKS = 0 then
          span.state := S_HIT_FAULT;
        else
          -- a hit that fails its own check walks like a miss, so a retry has a walk to restart
          cover "hit that fails its check walks" tcache[page].valid;
          fifo[fifo_count] := occupied;
          fifo_count := fifo_count + 1;
          span.state := S_MISS;
        end;
      endalias;
      occupied := occupied + 1;
      head_moved := false;
    endrule;
  endruleset;
endruleset;

-- allocation stage: merge compare, then lowest free walker
rule "allocate"
  fifo_count > 0
  & (invalidation = I_IDLE | NO_WALK_DURING_INVALIDATION = 0)
==>
var s: slot_t;
var chosen: walker_t;
var matched: boolean;
var free_found: boolean;
begin
  s := fifo[0];
  matched := false;
  for w: walker_t do
    if !matched & walkers[w].phase != W_FREE & walkers[w].accepting
       & walkers[w].key = slots[s].page then
      chosen := w;
      matched := true;
    end;
  end;
  free_found := false;
  if !matched then
    for w: walker_t do
      if !free_found & walkers[w].phase = W_FREE then
        chosen := w;
        free_found := true;
      end;
    end;
  end;
  if matched | free_found then
    assert slots[s].state = S_MISS "allocation for a span that is not a miss";
    if matched then
      walkers[chosen].count := walkers[chosen].count + 1;
      assert !(results[chosen].valid & walk_fault(results[chosen].fault))
        "span attaches to a walk that has already faulted";
    else
      walkers[chosen].phase := W_GUEST_READ;
      walkers[chosen].key := slots[s].page;
      walkers[chosen].count := COUNT_STARTS_AT_ONE;
      walkers[chosen].accepting := true;
      walkers[chosen].stale := false;
      undefine walkers[chosen].gpa;
      clear_result(chosen);
      send_read(chosen, false, slots[s].page, 0);
    end;
    slots[s].state := S_ATTACHED;
    slots[s].walker := chosen;
    for i: 0..FIFO_DEPTH-2 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
  end;
endrule;

-- walker takes its read response
ruleset w: walker_t do
  ruleset bus_error: boolean do
    rule "read response"
      read_response[w].valid & !fill.valid & !walk_cache_fill.valid
      & (!bus_error | (bus_error_budget & walkers[w].key = 1))
    ==>
    var data: translation_t;
    var response: read_response_rec;
    begin
      cover "stale walk ends after the command"
        walkers[w].phase != W_FREE & walkers[w].stale & invalidation_completed;
      if bus_error then
        bus_error_budget := false;
      end;
      response := read_response[w];
      undefine read_response[w];
      read_response[w].valid := false;
      undefine data;
      switch walkers[w].phase
        case W_GUEST_READ:
          if bus_error then
            complete(w, F_BUS, data);
          elsif !response.guest.present then
            complete(w, F_GUEST, data);
          else
            walkers[w].gpa := response.guest.gpa;
            if ntlb[response.guest.gpa].valid then
              data.gpa := response.guest.gpa;
              data.version := ntlb[response.guest.gpa].entry.version;
              data.writable := ntlb[response.guest.gpa].entry.writable;
              complete(w, F_NONE, data);
            else
              send_read(w, true, 0, response.guest.gpa);
              walkers[w].phase := W_HOST_READ;
            end;
          end;
        case W_HOST_READ:
          if bus_error then
            complete(w, F_BUS, data);
          elsif !response.host.present then
            complete(w, F_HOST, data);
          else
            if !walkers[w].stale then
              walk_cache_fill.valid := true;
              walk_cache_fill.gpa := walkers[w].gpa;
              walk_cache_fill.entry := response.host;
            end;
            data.gpa := walkers[w].gpa;
            data.version := response.host.version;
            data.writable := response.host.writable;
            complete(w, F_NONE, data);
          end;
      else
        error "read response that the walker does not expect";
      end;
    endrule;
  endruleset;
endruleset;

-- translation cache fill port
rule "translation cache fill"
  fill.valid
==>
begin
  tcache[fill.page].valid := true;
  tcache[fill.page].data := fill.data;
  undefine fill;
  fill.valid := false;
endrule;

-- nested TLB fill through its arbiter
rule "walk cache fill"
  walk_cache_fill.valid
==>
begin
  ntlb[walk_cache_fill.gpa].valid := true;
  ntlb[walk_cache_fill.gpa].entry := walk_cache_fill.entry;
  undefine walk_cache_fill;
  walk_cache_fill.valid := false;
endrule;

-- retry reaches the walker
ruleset w: walker_t do
  rule "retry"
    retry[w] & invalidation = I_IDLE
  ==>
  begin
    if walkers[w].phase != W_DONE then
      error "retry for a walker whose walk has not ended";
    end;
    retry[w] := false;
    walkers[w].phase := W_GUEST_READ;
    walkers[w].accepting := true;
    walkers[w].stale := false;
    send_read(w, false, walkers[w].key, 0);
  endrule;
endruleset;

-- fault of the head span, F_NONE when it can leave
function head_ready(): boolean;
begin
  return occupied > 0
         & (slots[0].state = S_HIT | slots[0].state = S_HIT_FAULT
            | (slots[0].state = S_ATTACHED & results[slots[0].walker].valid));
end;

function head_fault(): fault_t;
var fault: fault_t;
begin
  if slots[0].state = S_HIT then
    return F_NONE;
  elsif slots[0].state = S_HIT_FAULT then
    return F_PERMISSION;
  elsif results[slots[0].walker].aborted then
    return F_NONE;
  else
    fault := results[slots[0].walker].fault;
    if fault = F_NONE & slots[0].write & !results[slots[0].walker].data.writable then
      fault := F_PERMISSION;
    end;
    return fault;
  end;
end;

-- queue head leaves
rule "head leaves"
  head_ready() & queue_fault != QF_PRESENTED & head_fault() = F_NONE
==>
var w: walker_t;
begin
  if slots[0].state = S_ATTACHED then
    w := slots[0].walker;
    if !results[w].aborted then
      check_data(slots[0].page, slots[0].must_be_new, results[w].data);
    end;
    send_release(w);
  end;
  pop_head();
endrule;

-- queue head faults and presents its record
rule "head faults"
  head_ready() & queue_fault = QF_IDLE & head_fault() != F_NONE
==>
var fault: fault_t;
begin
  fault := head_fault();
  if slots[0].must_be_new & fault != F_PERMISSION & fault != F_BUS then
    assert !current_present(slots[0].page)
      "span generated after the invalidation takes an old fault";
  end;
  queue_fault := QF_PRESENTED;
  fault_message := true;
endrule;

-- queue applies a retry or an abort
rule "head command"
  head_command_message != H_NONE
==>
var w: walker_t;
begin
  if queue_fault != QF_PRESENTED then
    error "head command with no fault presented";
  end;
  if head_command_message = H_RETRY then
    cover "retry of a permission fault"
      slots[0].state = S_ATTACHED & results[slots[0].walker].fault = F_NONE;
    cover "retry after an invalidation" invalidation_completed;
    if slots[0].state != S_ATTACHED then
      error "retry of a span that has no walker";
    end;
    w := slots[0].walker;
    assert !retry[w] "second retry in flight";
    clear_result(w);
    retry[w] := true;
  else
    if slots[0].state = S_ATTACHED then
      w := slots[0].walker;
      if walk_fault(results[w].fault) then
        cover "abort of a faulted walk with another dependent" walkers[w].count > 1;
        results[w].aborted := true;
      end;
      send_release(w);
    end;
    pop_head();
  end;
  head_command_message := H_NONE;
  command_done_message := true;
  if FAULT_WAITS_FOR_ACK = 1 then
    queue_fault := QF_WAIT_ACK;
  else
    queue_fault := QF_IDLE;
  end;
endrule;

rule "fault acknowledge"
  ack_low_message
==>
begin
  if queue_fault != QF_WAIT_ACK then
    error "low level seen with no command applied";
  end;
  ack_low_message := false;
  queue_fault := QF_IDLE;
  cover "next fault waits for the acknowledge" head_ready() & head_fault() != F_NONE;
endrule;

-- software sees the fault interrupt
rule "software fault"
  fault_message
==>
begin
  fault_message := false;
  switch software
    case SW_IDLE:
      software := SW_FAULT;
    case SW_WAIT_INVALIDATE:
      if software_fault_latched then
        error "fault reported twice";
      end;
      software_fault_latched := true;
  else
    error "fault presented while software still handles the previous one";
  end;
endrule;

-- software answers the fault
rule "software retry"
  software = SW_FAULT & head_command_message = H_NONE
==>
begin
  head_command_message := H_RETRY;
  software := SW_WAIT_COMMAND;
endrule;

rule "software abort"
  software = SW_FAULT & head_command_message = H_NONE
==>
begin
  head_command_message := H_ABORT;
  software := SW_WAIT_COMMAND;
endrule;

-- software mends the faulting page, invalidates, then retries
rule "software mend"
  software = SW_FAULT & invalidation_budget & occupied > 0
  & (!current_present(slots[0].page) | !host[guest[slots[0].page].gpa].writable)
==>
var page: page_t;
var gpa: gpa_t;
begin
  page := slots[0].page;
  gpa := guest[page].gpa;
  record_old_data();
  software_retry_after := true;
  if !guest[page].present then
    guest[page].present := true;
    send_command(K_PAGE, page);
  else
    if !host[gpa].present then
      host[gpa].present := true;
    else
      host[gpa].writable := true;
    end;
    if only_reader(gpa, page) then
      send_command(K_PAGE, page);
    else
      send_command(K_VMID, 0);
    end;
  end;
endrule;

-- software changes a mapping and invalidates it
ruleset page: page_t do
  rule "software remaps guest page"
    software = SW_IDLE & invalidation_budget & guest[page].present
  ==>
  begin
    record_old_data();
    guest[page].gpa := 1 - guest[page].gpa;
    software_retry_after := false;
    send_command(K_PAGE, page);
  endrule;
endruleset;

ruleset gpa: gpa_t do
  ruleset use_page_command: boolean do
    rule "software remaps host page"
      software = SW_IDLE & invalidation_budget & host[gpa].present
      & (!use_page_command | exists p: page_t do only_reader(gpa, p) end)
    ==>
    var reader: page_t;
    begin
      record_old_data();
      host[gpa].version := 1 - host[gpa].version;
      software_retry_after := false;
      if use_page_command then
        for p: page_t do
          if only_reader(gpa, p) then
            reader := p;
          end;
        end;
        send_command(K_PAGE, reader);
      else
        send_command(K_VMID, 0);
      end;
    endrule;
  endruleset;
endruleset;

rule "software command done"
  command_done_message
==>
begin
  if software != SW_WAIT_COMMAND then
    error "command done that software does not wait for";
  end;
  command_done_message := false;
  if FAULT_WAITS_FOR_ACK = 1 then
    ack_low_message := true;
  end;
  software := SW_IDLE;
endrule;

rule "software invalidation done"
  invalidate_done_message
==>
begin
  if software != SW_WAIT_INVALIDATE then
    error "invalidation done that software does not wait for";
  end;
  invalidate_done_message := false;
  if software_retry_after then
    software_retry_after := false;
    head_command_message := H_RETRY;
    software := SW_WAIT_COMMAND;
  elsif software_fault_latched then
    software_fault_latched := false;
    software := SW_FAULT;
  else
    software := SW_IDLE;
  end;
endrule;

-- invalidation accepted: stale walks, merges stop, generator stops
rule "invalidation accept"
  invalidate_message.valid
==>
begin
  if invalidation != I_IDLE then
    error "invalidation while one is in progress";
  end;
  command := invalidate_message;
  undefine invalidate_message;
  invalidate_message.valid := false;
  for w: walker_t do
    if walkers[w].phase = W_GUEST_READ | walkers[w].phase = W_HOST_READ then
      walkers[w].stale := true;
    end;
    if walkers[w].phase != W_FREE then
      walkers[w].accepting := false;
    end;
  end;
  cover "invalidation with a walk in flight"
    exists w: walker_t do walkers[w].phase != W_FREE & walkers[w].stale end;
  cover "invalidation with a fill pending" fill.valid | walk_cache_fill.valid;
  cover "page command with host translations cached"
    command.kind = K_PAGE & exists g: gpa_t do ntlb[g].valid end;
  invalidation := I_DRAIN;
  walk_sweep := WS_WAIT_FILLS;
endrule;

rule "lookup drained and swept"
  invalidation = I_DRAIN
  & (!fill.valid | SWEEP_WAITS_FOR_FILLS = 0)
==>
begin
  for p: page_t do
    if command.kind = K_VMID | command.page = p then
      undefine tcache[p];
      tcache[p].valid := false;
    end;
  end;
  invalidation := I_WAIT_WALK_CACHES;
endrule;

rule "walk caches swept"
  walk_sweep = WS_WAIT_FILLS
  & (!walk_cache_fill.valid | SWEEP_WAITS_FOR_FILLS = 0)
==>
begin
  if command.kind = K_VMID | PAGE_COMMAND_SWEEPS_VMID = 1 then
    for g: gpa_t do
      undefine ntlb[g];
      ntlb[g].valid := false;
    end;
  end;
  walk_sweep := WS_DONE;
endrule;

rule "invalidation complete"
  invalidation = I_WAIT_WALK_CACHES & walk_sweep = WS_DONE
==>
begin
  invalidation := I_IDLE;
  walk_sweep := WS_IDLE;
  undefine command;
  command.valid := false;
  invalidation_completed := true;
  invalidate_done_message := true;
endrule;

-- ownership
invariant "attached span owns a live walker of its key"
  forall s: slot_t do
    slots[s].state != S_ATTACHED
    | (walkers[slots[s].walker].phase != W_FREE
       & walkers[slots[s].walker].key = slots[s].page)
  end;

invariant "dependents count equals waiting spans"
  forall w: walker_t do
    walkers[w].count = attached(w)
  end;

invariant "free walker has no dependent"
  forall w: walker_t do
    walkers[w].phase != W_FREE | walkers[w].count = 0
  end;

-- data after a completed invalidation
invariant "caches hold no old translation after the command"
  !changed | !invalidation_completed
  | ((forall p: page_t do
        !tcache[p].valid | (current_present(p) & is_current(p, tcache[p].data))
      end)
     & (forall g: gpa_t do
          !ntlb[g].valid | (host[g].present & ntlb[g].entry = host[g])
        end));

-- progress
-- The head has moved since the last span was generated, or the queue is empty.
-- Reaching this from every state means that no span waits forever.
liveness "head moves" head_moved | occupied = 0;
