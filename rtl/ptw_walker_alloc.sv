// Walker allocation and completion bus

module ptw_walker_alloc
  import ptw_pkg::*;
#(
  parameter int WALKERS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // miss FIFO
  input  logic miss_valid,
  input  miss_req_t miss_req,
  output logic [4:0] miss_free,
  // allocation result to the queue
  output logic alloc_valid,
  output alloc_result_t alloc_result,
  // release and retry from the queue
  input  logic release_valid,
  input  logic [WALKER_ID_BITS-1:0] release_walker,
  input  logic retry_valid,
  input  logic [WALKER_ID_BITS-1:0] retry_walker,
  input  logic retry_piece,
  input  logic [8:0] retry_page,
  // invalidation
  input  logic inv_start,
  input  logic inv_active,
  input  logic gpsc_sweep_done,
  input  logic ntlb_sweep_done,
  input  logic hpsc_sweep_done,
  output logic walk_sweep_done,
  // context lookup
  output logic [VMID_BITS-1:0] ctx_lookup_vmid,
  output logic [ASID_BITS-1:0] ctx_lookup_asid,
  input  logic [CONTEXTS-1:0] ctx_lookup_match,
  output logic [CONTEXTS-1:0] ctx_read_match,
  input  logic ctx_read_hit,
  input  logic [PAGE_BITS-1:0] ctx_read_guest_root,
  input  logic [PAGE_BITS-1:0] ctx_read_host_root,
  // walker pool state
  input  walk_key_t [WALKERS-1:0] walker_key,
  input  logic [WALKERS-1:0] walker_accepting,
  input  logic [WALKERS-1:0] walker_free,
  input  logic [WALKERS-1:0] walker_idle,
  // span queue occupancy
  input  logic [SLOT_BITS-1:0] queue_head,
  input  logic [SLOT_BITS:0] queue_used,
  input  logic queue_left,
  // walker commands
  output logic [WALKERS-1:0] walker_start,
  output logic [WALKERS-1:0] walker_restart,
  output logic [WALKERS-1:0] walker_attach,
  output logic [WALKERS-1:0] walker_release,
  output walk_key_t start_key,
  output logic [8:0] start_walk_low,
  output logic start_piece,
  output logic start_context_valid,
  output logic [PAGE_BITS-1:0] start_guest_root,
  output logic [PAGE_BITS-1:0] start_host_root,
  output logic start_probe_issued,
  // first guest probe
  output logic first_probe_valid,
  output logic [WALKER_ID_BITS-1:0] first_probe_walker,
  input  logic first_probe_ready,
  output logic first_probe_commit,
  // completion
  input  logic [WALKERS-1:0] walker_complete,
  input  logic [WALKERS-1:0][PAGE_BITS-1:0] walker_result_ppn,
  input  logic [WALKERS-1:0] walker_result_2m,
  input  logic [WALKERS-1:0] walker_result_read,
  input  logic [WALKERS-1:0] walker_result_write,
  input  logic [WALKERS-1:0][2:0] walker_result_fault,
  input  logic [WALKERS-1:0] walker_result_stale,
  output logic [WALKERS-1:0] walker_complete_grant,
  output logic cmp_valid,
  output completion_t cmp,
  // parked results
  output logic park_valid,
  output logic [WALKER_ID_BITS-1:0] park_source,
  output logic [WALKER_ID_BITS-1:0] park_target
);

  localparam int RING = MISS_FIFO_DEPTH - 1;
  localparam int PARKED = (32 - WALKERS > 16) ? 16 : 32 - WALKERS;
  localparam int PARK_BITS = $clog2(PARKED);

  // Spans that the lookup can still send to the miss FIFO without the fill of a walk that has ended:
  // those generated up to six cycles after the completion grant, since the fill is written into the
  // translation cache four cycles after the grant.
  localparam logic [2:0] FILL_CYCLES = 3'd7;

  // Miss FIFO: a ring of fifteen entries in front of the head register, sixteen entries in all
  miss_req_t ring [RING];
  miss_req_t ring_head;
  logic [3:0] ring_read;
  logic [3:0] ring_write;
  logic [4:0] ring_count;
  logic [4:0] ring_count_next;
  logic head_valid;
  logic head_valid_next;
  miss_req_t head;
  logic [CONTEXTS-1:0] head_match;
  logic [VMID_BITS-1:0] head_source_vmid;
  logic [ASID_BITS-1:0] head_source_asid;
  logic head_from_ring;
  logic head_from_push;
  logic push_to_ring;
  logic head_open;

  // Allocation stage
  logic inv_block;
  logic retry_lookup;
  logic retry_pending;
  logic [WALKER_ID_BITS-1:0] retry_index;
  logic retry_cycle;
  logic retry_idle;
  logic retry_walker_idle;
  logic retry_piece_walk;
  logic [8:0] retry_walk_low;
  walk_key_t retry_key;
  walk_key_t retry_key_next;
  logic [CONTEXTS-1:0] retry_match;
  logic [WALKERS-1:0] match;
  logic [WALKERS-1:0] match_pick;
  logic [WALKERS-1:0] free_pick;
  logic any_match;
  logic any_free;
  logic [WALKER_ID_BITS-1:0] match_index;
  logic [WALKER_ID_BITS-1:0] free_index;
  logic allocate;
  logic new_walk;

  // Window of each walk that has ended: spans in it were generated before the end
  logic [SLOT_BITS-1:0] head_age;
  logic [WALKERS-1:0] walker_ended;
  logic [WALKERS-1:0][7:0] walker_window;
  logic [WALKERS-1:0][2:0] walker_track;
  logic [7:0] window_open;
  logic [WALKERS-1:0] walker_in_window;
  logic [7:0] kept_window;
  logic [2:0] kept_track;

  // Parked results
  logic [PARKED-1:0][7:0] parked_window;
  logic [PARKED-1:0][2:0] parked_track;
  logic [PARKED-1:0] parked_valid;
  walk_key_t parked_key [PARKED];
  logic [PARKED-1:0] parked_large;
  logic [PARKED-1:0] parked_faulted;
  logic [PARKED-1:0] parked_read;
  logic [PARKED-1:0] parked_write;
  logic [PARKED-1:0][7:0] parked_count;
  logic [PARKED-1:0] parked_idle;
  logic [PARKED-1:0] parked_closed;
  logic [PARKED-1:0] parked_match;
  logic [PARKED-1:0] parked_pick;
  logic [PARKED-1:0] parked_attach;
  logic [PARKED-1:0] parked_release;
  logic [PARK_BITS-1:0] parked_index;
  logic any_parked_match;
  logic [PARK_BITS-1:0] park_pointer;
  logic [PARK_BITS-1:0] victim;
  logic [PARK_BITS-1:0] victim_after;
  logic [PARK_BITS-1:0] victim_any;
  logic victim_after_found;
  logic victim_found;
  logic kept_free;
  logic park;
  walk_key_t kept_key;
  logic kept_large;
  logic kept_faulted;
  logic kept_read;
  logic kept_write;

  // Completion arbiter
  logic [WALKERS-1:0] complete_pointer;
  logic [WALKERS-1:0] complete_masked;
  logic [WALKERS-1:0] complete_pick_masked;
  logic [WALKERS-1:0] complete_pick_any;
  logic [WALKERS-1:0] complete_pick;
  logic [WALKER_ID_BITS-1:0] complete_index;
  completion_t complete_next;

  // Sweep join
  logic sweep_wait;
  logic [2:0] sweep_seen;
  logic [2:0] sweep_seen_next;

  // Invalidation stops allocation from the cycle of its acceptance
  assign inv_block = inv_start || inv_active;

  // Head register and ring
  assign head_open = (!head_valid || allocate) && !retry_lookup;
  assign head_from_ring = head_open && ring_count != 5'd0;
  assign head_from_push = head_open && ring_count == 5'd0 && miss_valid;
  assign push_to_ring = miss_valid && !head_from_push;
  assign head_valid_next = (head_valid && !allocate) || head_from_ring || head_from_push;
  assign ring_count_next = ring_count + 5'(push_to_ring) - 5'(head_from_ring);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      ring_count <= '0;
      ring_read <= '0;
      ring_write <= '0;
      miss_free <= 5'(MISS_FIFO_DEPTH);
    end else begin
      head_valid <= head_valid_next;
      ring_count <= ring_count_next;
      if (head_from_ring) begin
        ring_read <= (ring_read == 4'(RING - 1)) ? 4'd0 : ring_read + 4'd1;
      end
      if (push_to_ring) begin
        ring_write <= (ring_write == 4'(RING - 1)) ? 4'd0 : ring_write + 4'd1;
      end
      miss_free <= 5'(MISS_FIFO_DEPTH) - ring_count_next - 5'(head_valid_next);
    end
  end

  // Ring entries behind one clock gate each
  // Every push writes the entry at the write pointer, also one that goes straight to the head and
  // leaves the pointer where it is, so that the gate enable waits for no allocation result.
  for (genvar i = 0; i < RING; i++) begin : gen_ring
    logic entry_clock;

    ptw_clock_gate u_gate (
      .clk(clk),
      .enable(miss_valid && ring_write == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    miss_req_t entry;

    always_ff @(posedge entry_clock) begin
      entry <= miss_req;
    end

    assign ring[i] = entry;
  end

  // Read the oldest ring entry
  always_comb begin
    ring_head = ring[0];
    for (int i = 1; i < RING; i++) begin
      if (ring_read == 4'(i)) begin
        ring_head = ring[i];
      end
    end
  end

  // Head register with the context match of its key
  always_ff @(posedge clk) begin
    if (head_from_ring) begin
      head <= ring_head;
    end else if (head_from_push) begin
      head <= miss_req;
    end
    if (head_from_ring || head_from_push) begin
      head_match <= ctx_lookup_match;
    end
  end

  // Retry in three steps: take the walker's key, look up its context, restart the walker
  // A piece walk is a retry that keeps the walker's key and walks another 4 KB page of its 2 MB page.
  always_comb begin
    retry_key_next = '0;
    for (int i = 0; i < WALKERS; i++) begin
      if (retry_walker == WALKER_ID_BITS'(i)) begin
        retry_key_next = walker_key[i];
      end
    end
  end

  always_comb begin
    retry_walker_idle = 1'b0;
    for (int i = 0; i < WALKERS; i++) begin
      if (retry_index == WALKER_ID_BITS'(i)) begin
        retry_walker_idle = walker_idle[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_lookup <= 1'b0;
      retry_pending <= 1'b0;
      retry_index <= '0;
    end else begin
      retry_lookup <= retry_valid;
      if (retry_valid) begin
        retry_index <= retry_walker;
      end
      if (retry_lookup) begin
        retry_pending <= 1'b1;
      end else if (retry_cycle) begin
        retry_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retry_valid) begin
      retry_key <= retry_key_next;
      retry_piece_walk <= retry_piece;
      retry_walk_low <= retry_piece ? retry_page : retry_key_next.vpn[8:0];
    end
    if (retry_lookup) begin
      retry_match <= ctx_lookup_match;
    end
    retry_idle <= retry_walker_idle;
  end

  // Hold the restart until the walker is idle
  // A piece walk follows the completion of the walk before it by a few cycles, when that walk can still
  // wait for the grant of its nested TLB fill. A held walker stays idle once it is, so the registered
  // look is safe.
  assign retry_cycle = retry_pending && retry_idle && !inv_block;

  // Context lookup of the key that enters the head register, or of a retried walk
  assign head_source_vmid = (ring_count != 5'd0) ? ring_head.key.vmid : miss_req.key.vmid;
  assign head_source_asid = (ring_count != 5'd0) ? ring_head.key.asid : miss_req.key.asid;
  assign ctx_lookup_vmid = retry_lookup ? retry_key.vmid : head_source_vmid;
  assign ctx_lookup_asid = retry_lookup ? retry_key.asid : head_source_asid;

  // Roots of the walk that starts
  assign ctx_read_match = retry_cycle ? retry_match : head_match;
  assign start_key = retry_cycle ? retry_key : head.key;
  assign start_walk_low = retry_cycle ? retry_walk_low : head.key.vpn[8:0];
  assign start_piece = retry_cycle && retry_piece_walk;
  assign start_context_valid = ctx_read_hit;
  assign start_guest_root = ctx_read_guest_root;
  assign start_host_root = ctx_read_host_root;

  // Age of the head's span in the span queue
  // It counts slots from the queue head of the cycle before, the reference of every window, and is
  // registered so that the merge compare waits for no subtraction.
  always_ff @(posedge clk) begin
    if (head_from_ring) begin
      head_age <= ring_head.slot - queue_head;
    end else if (head_from_push) begin
      head_age <= miss_req.slot - queue_head;
    end else begin
      head_age <= head.slot - queue_head;
    end
  end

  // Record the window of each walk from its completion grant
  // The window follows the queue's count for FILL_CYCLES cycles and then shrinks by one slot each time
  // a span leaves the queue head, a cycle after the head moves, as the head's age does. A walker's
  // window closes when it starts or restarts.
  assign window_open = 8'(queue_used);

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_ended <= '0;
      walker_window <= '0;
      walker_track <= '0;
    end else begin
      for (int i = 0; i < WALKERS; i++) begin
        if (walker_start[i] || walker_restart[i]) begin
          walker_ended[i] <= 1'b0;
          walker_window[i] <= 8'd0;
          walker_track[i] <= 3'd0;
        end else if (walker_complete_grant[i]) begin
          walker_ended[i] <= 1'b1;
          walker_window[i] <= window_open;
          walker_track[i] <= FILL_CYCLES;
        end else if (walker_track[i] != 3'd0) begin
          walker_window[i] <= window_open;
          walker_track[i] <= walker_track[i] - 3'd1;
        end else if (queue_left && walker_window[i] != 8'd0) begin
          walker_window[i] <= walker_window[i] - 8'd1;
        end
      end
    end
  end

  // Merge compare against every walker that accepts merges
  // A walk in flight takes every span of its key. Once it has ended, a walk without a fault takes every
  // span while spans that share it still wait, and spans of its window after that. A faulted walk takes
  // spans of its window only, so that a span generated after its fault was presented walks again.
  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      walker_in_window[i] = 8'(head_age) < walker_window[i];
      match[i] = walker_accepting[i] && walker_key[i] == head.key &&
                 (!walker_ended[i] || walker_in_window[i] ||
                  (!walker_free[i] && walker_result_fault[i] == FAULT_NONE));
    end
  end

  // Merge compare against the parked results
  // A span that a parked result would fault on direction, or that needs pieces, takes a walker instead,
  // because a retry and a piece walk restart the walker of the span's entry. A faulted walk is parked
  // only after its abort, and its spans leave aborted whatever their direction and cut.
  always_comb begin
    for (int i = 0; i < PARKED; i++) begin
      parked_match[i] = parked_valid[i] && parked_key[i] == head.key &&
                        8'(head_age) < parked_window[i] &&
                        (parked_faulted[i] ||
                         ((head.write ? parked_write[i] : parked_read[i]) && (!head.cut_2m || parked_large[i])));
    end
  end

  // Pick the lowest match and the lowest free walker
  always_comb begin
    match_pick = '0;
    free_pick = '0;
    match_index = '0;
    free_index = '0;
    for (int i = WALKERS - 1; i >= 0; i--) begin
      if (match[i]) begin
        match_pick = '0;
        match_pick[i] = 1'b1;
        match_index = WALKER_ID_BITS'(i);
      end
      if (walker_free[i]) begin
        free_pick = '0;
        free_pick[i] = 1'b1;
        free_index = WALKER_ID_BITS'(i);
      end
    end
    any_free = |walker_free;
  end

  always_comb begin
    parked_pick = '0;
    parked_index = '0;
    for (int i = PARKED - 1; i >= 0; i--) begin
      if (parked_match[i]) begin
        parked_pick = '0;
        parked_pick[i] = 1'b1;
        parked_index = PARK_BITS'(i);
      end
    end
    any_parked_match = |parked_match;
    any_match = (|match) || any_parked_match;
  end

  assign allocate = head_valid && !inv_block && !retry_cycle && (any_match || any_free);
  assign new_walk = allocate && !any_match;

  // Walker commands
  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      walker_attach[i] = allocate && match_pick[i];
      walker_start[i] = new_walk && free_pick[i];
      walker_restart[i] = retry_cycle && retry_index == WALKER_ID_BITS'(i);
      walker_release[i] = release_valid && release_walker == WALKER_ID_BITS'(i);
    end
  end

  // First guest probe
  // The probe leaves before the merge result is known, for the lowest free walker. It is
  // committed a cycle later only when that walker really started a walk with a context.
  assign first_probe_valid = head_valid && !inv_block && !retry_cycle && any_free && first_probe_ready;
  assign first_probe_walker = free_index;
  assign start_probe_issued = first_probe_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_probe_commit <= 1'b0;
    end else begin
      first_probe_commit <= first_probe_valid && new_walk && ctx_read_hit;
    end
  end

  // Allocation result
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      alloc_result.slot <= head.slot;
      if (|match) begin
        alloc_result.walker <= match_index;
      end else if (any_parked_match) begin
        alloc_result.walker <= WALKER_ID_BITS'(WALKERS) + WALKER_ID_BITS'(parked_index);
      end else begin
        alloc_result.walker <= free_index;
      end
      alloc_result.new_walk <= !any_match;
    end
  end

  // Park the result of a free walker that still takes merges when it starts a new walk
  // The walker's key and the result's page size and permissions move to a parked entry whose count is
  // 0, searched from the entry after the last one used, and the span queue copies the result to that
  // entry's identifier in the cycle after. Spans that missed during the old walk then find it there.
  always_comb begin
    kept_free = 1'b0;
    kept_key = '0;
    kept_large = 1'b0;
    kept_faulted = 1'b0;
    kept_read = 1'b0;
    kept_write = 1'b0;
    kept_window = '0;
    kept_track = '0;
    for (int i = 0; i < WALKERS; i++) begin
      if (free_pick[i]) begin
        kept_free = walker_accepting[i] && walker_ended[i] && (walker_window[i] != 8'd0 || walker_track[i] != 3'd0);
        kept_window = walker_window[i];
        kept_track = walker_track[i];
        kept_key = walker_key[i];
        kept_large = walker_result_2m[i];
        kept_faulted = walker_result_fault[i] != FAULT_NONE;
        kept_read = walker_result_read[i];
        kept_write = walker_result_write[i];
      end
    end
  end

  // Take an entry whose window has closed first, and one whose window is still open only when no
  // other entry has a count of zero
  always_comb begin
    for (int i = 0; i < PARKED; i++) begin
      parked_idle[i] = parked_count[i] == 8'd0;
      parked_closed[i] = parked_idle[i] && parked_window[i] == 8'd0 && parked_track[i] == 3'd0;
    end
  end

  always_comb begin
    victim_after = '0;
    victim_any = '0;
    victim_after_found = 1'b0;
    victim_found = 1'b0;
    for (int i = PARKED - 1; i >= 0; i--) begin
      if (parked_closed[i] || !(|parked_closed) && parked_idle[i]) begin
        victim_any = PARK_BITS'(i);
        victim_found = 1'b1;
        if (PARK_BITS'(i) >= park_pointer) begin
          victim_after = PARK_BITS'(i);
          victim_after_found = 1'b1;
        end
      end
    end
    victim = victim_after_found ? victim_after : victim_any;
  end

  assign park = new_walk && kept_free && victim_found;

  // Parked entries behind one clock gate each
  for (genvar i = 0; i < PARKED; i++) begin : gen_parked
    logic entry_clock;

    ptw_clock_gate u_gate (
      .clk(clk),
      .enable(park && victim == PARK_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    walk_key_t entry;

    always_ff @(posedge entry_clock) begin
      entry <= kept_key;
      parked_large[i] <= kept_large;
      parked_faulted[i] <= kept_faulted;
      parked_read[i] <= kept_read;
      parked_write[i] <= kept_write;
    end

    assign parked_key[i] = entry;
    assign parked_attach[i] = allocate && !(|match) && parked_pick[i];
    assign parked_release[i] = release_valid && release_walker == WALKER_ID_BITS'(WALKERS + i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_valid <= '0;
      parked_window <= '0;
      parked_track <= '0;
      parked_count <= '0;
      park_pointer <= '0;
      park_valid <= 1'b0;
    end else begin
      park_valid <= park;
      if (park) begin
        park_pointer <= (victim == PARK_BITS'(PARKED - 1)) ? '0 : victim + PARK_BITS'(1);
      end
      for (int i = 0; i < PARKED; i++) begin
        if (inv_start) begin
          parked_valid[i] <= 1'b0;
          parked_window[i] <= 8'd0;
          parked_track[i] <= 3'd0;
        end else if (park && victim == PARK_BITS'(i)) begin
          parked_valid[i] <= 1'b1;
          if (kept_track != 3'd0) begin
            parked_window[i] <= window_open;
            parked_track[i] <= kept_track - 3'd1;
          end else begin
            parked_window[i] <= kept_window - 8'(queue_left && kept_window != 8'd0);
            parked_track[i] <= 3'd0;
          end
        end else if (parked_track[i] != 3'd0) begin
          parked_window[i] <= window_open;
          parked_track[i] <= parked_track[i] - 3'd1;
        end else if (queue_left && parked_window[i] != 8'd0) begin
          parked_window[i] <= parked_window[i] - 8'd1;
        end
        if (parked_attach[i] && !parked_release[i]) begin
          parked_count[i] <= parked_count[i] + 8'd1;
        end else if (parked_release[i] && !parked_attach[i]) begin
          parked_count[i] <= parked_count[i] - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      park_source <= free_index;
      park_target <= WALKER_ID_BITS'(WALKERS) + WALKER_ID_BITS'(victim);
    end
  end

  // Completion arbiter
  assign complete_masked = walker_complete & complete_pointer;

  always_comb begin
    complete_pick_masked = '0;
    complete_pick_any = '0;
    for (int i = WALKERS - 1; i >= 0; i--) begin
      if (complete_masked[i]) begin
        complete_pick_masked = '0;
        complete_pick_masked[i] = 1'b1;
      end
      if (walker_complete[i]) begin
        complete_pick_any = '0;
        complete_pick_any[i] = 1'b1;
      end
    end
    complete_pick = (|complete_masked) ? complete_pick_masked : complete_pick_any;
  end

  assign walker_complete_grant = complete_pick;

  always_comb begin
    complete_next = '0;
    complete_index = '0;
    for (int i = 0; i < WALKERS; i++) begin
      if (complete_pick[i]) begin
        complete_index = complete_index | WALKER_ID_BITS'(i);
        complete_next.key = complete_next.key | walker_key[i];
        complete_next.ppn = complete_next.ppn | walker_result_ppn[i];
        complete_next.page_2m = complete_next.page_2m | walker_result_2m[i];
        complete_next.perm_read = complete_next.perm_read | walker_result_read[i];
        complete_next.perm_write = complete_next.perm_write | walker_result_write[i];
        complete_next.fault = complete_next.fault | walker_result_fault[i];
        complete_next.stale = complete_next.stale | walker_result_stale[i];
      end
    end
    complete_next.walker = complete_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_pointer <= '1;
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= |walker_complete;
      if (|walker_complete) begin
        for (int i = 0; i < WALKERS; i++) begin
          complete_pointer[i] <= i > complete_index;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|walker_complete) begin
      cmp <= complete_next;
    end
  end

  // Join the sweep ends of the three walk caches
  assign sweep_seen_next = (inv_start ? 3'b000 : sweep_seen) | {hpsc_sweep_done, ntlb_sweep_done, gpsc_sweep_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_wait <= 1'b0;
      sweep_seen <= '0;
      walk_sweep_done <= 1'b0;
    end else begin
      walk_sweep_done <= 1'b0;
      if (inv_start) begin
        sweep_wait <= 1'b1;
        sweep_seen <= sweep_seen_next;
      end else if (sweep_wait && sweep_seen_next == 3'b111) begin
        sweep_wait <= 1'b0;
        sweep_seen <= '0;
        walk_sweep_done <= 1'b1;
      end else begin
        sweep_seen <= sweep_seen_next;
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) ring_count_next <= 5'(RING));
  assert property (@(posedge clk) disable iff (rst) $onehot0(walker_attach | walker_start | walker_restart));
  assert property (@(posedge clk) disable iff (rst) $onehot0({parked_attach, walker_attach | walker_start}));
  assert property (@(posedge clk) disable iff (rst) park |-> parked_count[victim] == 8'd0 && !(|parked_attach));

endmodule
