// Two-dimensional walker

module ptw_walker
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // allocation
  input  logic start,
  input  logic restart,
  input  logic attach,
  input  logic release_one,
  input  walk_key_t start_key,
  input  logic [8:0] start_walk_low,
  input  logic start_piece,
  input  logic start_context_valid,
  input  logic [PAGE_BITS-1:0] start_guest_root,
  input  logic [PAGE_BITS-1:0] start_host_root,
  input  logic start_probe_issued,
  input  logic inv_start,
  output walk_key_t key,
  output logic accepting,
  output logic free,
  output logic idle,
  // guest paging-structure cache
  output logic gpsc_request,
  output logic gpsc_fill,
  output logic [1:0] gpsc_level,
  output logic [PAGE_BITS-1:0] gpsc_data,
  input  logic gpsc_grant,
  input  logic gpsc_response,
  input  logic gpsc_hit,
  input  logic [PAGE_BITS-1:0] gpsc_response_data,
  // guest physical page under host translation
  output logic [PAGE_BITS-1:0] host_page,
  // nested TLB
  output logic ntlb_request,
  output logic ntlb_fill,
  output logic [PAGE_BITS-1:0] ntlb_data,
  output logic ntlb_large,
  output logic ntlb_perm_read,
  output logic ntlb_perm_write,
  input  logic ntlb_grant,
  input  logic ntlb_response,
  input  logic ntlb_hit,
  input  logic [PAGE_BITS-1:0] ntlb_response_data,
  input  logic ntlb_response_large,
  input  logic ntlb_response_read,
  input  logic ntlb_response_write,
  // host paging-structure cache
  output logic hpsc_request,
  output logic hpsc_fill,
  output logic [1:0] hpsc_level,
  output logic [PAGE_BITS-1:0] hpsc_data,
  input  logic hpsc_grant,
  input  logic hpsc_response,
  input  logic hpsc_hit,
  input  logic [PAGE_BITS-1:0] hpsc_response_data,
  // table reads
  output logic read_request,
  output logic [41:0] read_line,
  output logic [2:0] read_select,
  input  logic read_grant,
  input  logic read_response,
  input  logic read_error,
  input  logic [63:0] read_entry,
  // completion
  output logic complete_request,
  output logic [PAGE_BITS-1:0] result_ppn,
  output logic result_2m,
  output logic result_read,
  output logic result_write,
  output logic [2:0] result_fault,
  output logic result_stale,
  input  logic complete_grant
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_GUEST_PROBE,
    STATE_HOST_PROBE,
    STATE_HOST_READ,
    STATE_GUEST_READ,
    STATE_COMPLETE
  } state_t;

  // Level codes: 3 is the root table (level 4) and 0 the leaf table (level 1). A cache level names the
  // table that the cached entry was read from, so it is never 0.

  state_t state;
  state_t state_next;
  logic [7:0] count;
  logic [7:0] count_next;
  logic stale;
  logic [2:0] fault;
  logic [2:0] fault_next;
  logic [1:0] guest_level;
  logic [1:0] guest_level_next;
  logic [1:0] host_level;
  logic [1:0] host_level_next;
  logic final_phase;
  logic final_phase_next;
  logic read_pending;
  logic read_pending_next;
  logic ntlb_wait;
  logic ntlb_wait_next;
  logic hpsc_wait;
  logic hpsc_wait_next;
  logic ntlb_found;
  logic ntlb_found_next;
  logic hpsc_found;
  logic hpsc_found_next;
  logic gpsc_request_next;
  logic gpsc_fill_next;
  logic [1:0] gpsc_level_next;
  logic ntlb_request_next;
  logic ntlb_fill_next;
  logic hpsc_request_next;
  logic hpsc_fill_next;
  logic [1:0] hpsc_level_next;
  logic complete_request_next;
  logic accepting_next;
  logic free_next;
  logic guest_large;
  logic guest_read;
  logic guest_write;
  logic guest_leaf_next;
  logic host_large;
  logic host_read;
  logic host_write;
  logic host_leaf_next;
  logic host_large_next;
  logic host_read_next;
  logic host_write_next;
  logic [8:0] walk_low;
  logic piece_restart;
  logic [PAGE_BITS-1:0] guest_root;
  logic [PAGE_BITS-1:0] host_root;
  logic [PAGE_BITS-1:0] table_page;
  logic [PAGE_BITS-1:0] table_page_next;
  logic table_load;
  logic [PAGE_BITS-1:0] gpa_next;
  logic gpa_load;
  logic [PAGE_BITS-1:0] ppn_next;
  logic ppn_load;
  logic context_load;
  logic context_clock;
  logic gpa_clock;
  logic table_clock;
  logic ppn_clock;
  logic fill_blocked;
  logic entry_present;
  logic entry_large;
  logic [PAGE_BITS-1:0] entry_page;
  logic [PAGE_BITS-1:0] leaf_2m_page;
  logic [PAGE_BITS-1:0] host_leaf_page;
  logic ntlb_hit_now;
  logic hpsc_hit_now;
  logic probes_done;
  logic host_done;
  logic translate_start;
  logic [8:0] guest_index;
  logic [8:0] host_index;
  logic [8:0] read_index;
  logic any_cache_request;
  logic read_request_next;
  logic walk_ending;
  logic idle_next;
  logic count_zero_next;
  logic unused_entry;

  // Report an idle walk to the allocation stage
  assign idle = state == STATE_IDLE;

  // Table entry fields
  assign entry_present = read_entry[0];
  assign entry_large = read_entry[7];
  assign entry_page = read_entry[47:12];
  assign leaf_2m_page = {read_entry[47:21], walk_low};
  assign host_leaf_page = (host_level == 2'd1 && entry_large) ? {read_entry[47:21], host_page[8:0]} : entry_page;
  assign unused_entry = ^{read_entry[63:48], read_entry[11:8], read_entry[6:3]};

  // Index of the entry in the table read next
  always_comb begin
    case (guest_level)
      2'd3: guest_index = key.vpn[35:27];
      2'd2: guest_index = key.vpn[26:18];
      2'd1: guest_index = key.vpn[17:9];
      default: guest_index = walk_low;
    endcase
    case (host_level)
      2'd3: host_index = host_page[35:27];
      2'd2: host_index = host_page[26:18];
      2'd1: host_index = host_page[17:9];
      default: host_index = host_page[8:0];
    endcase
  end

  assign read_index = (state == STATE_HOST_READ) ? host_index : guest_index;
  assign read_line = {table_page, read_index[8:3]};
  assign read_select = read_index[2:0];

  // Hold a read back until every fill of this walker has been granted, so that the registers that the
  // fills read stay unchanged until then. The request is a register of its own, to keep the walker's
  // logic out of the read arbiter's path.
  assign any_cache_request = gpsc_request_next || ntlb_request_next || hpsc_request_next;
  assign read_request_next = read_pending_next && !any_cache_request;

  // A completed walk ends when its completion and its last fill are granted. In that state only a
  // nested TLB fill can be left.
  assign walk_ending = state == STATE_COMPLETE && (!complete_request || complete_grant) &&
                       (!ntlb_request || ntlb_grant || (inv_start && ntlb_fill));

  // Fill data
  assign gpsc_data = table_page;
  assign hpsc_data = table_page;
  assign ntlb_data = final_phase ? result_ppn : table_page;
  assign ntlb_large = host_large;
  assign ntlb_perm_read = host_read;
  assign ntlb_perm_write = host_write;

  // Completion data
  assign result_2m = guest_large && host_large;
  assign result_read = guest_read && host_read;
  assign result_write = guest_write && host_write;
  assign result_fault = fault;
  assign result_stale = stale;

  // Fills stop at an invalidation and stay off for a stale walk
  assign fill_blocked = stale || inv_start;

  // Host probe results, counting a response in this cycle
  assign ntlb_hit_now = ntlb_found || (ntlb_response && ntlb_hit);
  assign hpsc_hit_now = hpsc_found || (hpsc_response && hpsc_hit);
  assign probes_done = (!ntlb_wait || ntlb_response) && (!hpsc_wait || hpsc_response);

  // Leaf tests on a read response
  assign host_leaf_next = host_level == 2'd0 || (host_level == 2'd1 && entry_large);
  assign guest_leaf_next = guest_level == 2'd0 || (guest_level == 2'd1 && entry_large);

  // Walk steps
  always_comb begin
    state_next = state;
    fault_next = fault;
    guest_level_next = guest_level;
    host_level_next = host_level;
    final_phase_next = final_phase;
    read_pending_next = read_pending;
    ntlb_wait_next = ntlb_wait;
    hpsc_wait_next = hpsc_wait;
    ntlb_found_next = ntlb_found;
    hpsc_found_next = hpsc_found;
    gpsc_request_next = gpsc_request;
    gpsc_fill_next = gpsc_fill;
    gpsc_level_next = gpsc_level;
    ntlb_request_next = ntlb_request;
    ntlb_fill_next = ntlb_fill;
    hpsc_request_next = hpsc_request;
    hpsc_fill_next = hpsc_fill;
    hpsc_level_next = hpsc_level;
    complete_request_next = complete_request;
    host_large_next = host_large;
    host_read_next = host_read;
    host_write_next = host_write;
    table_page_next = table_page;
    table_load = 1'b0;
    gpa_next = host_page;
    gpa_load = 1'b0;
    ppn_next = result_ppn;
    ppn_load = 1'b0;
    host_done = 1'b0;
    translate_start = 1'b0;

    // Clear granted requests
    if (gpsc_grant) begin
      gpsc_request_next = 1'b0;
    end
    if (ntlb_grant) begin
      ntlb_request_next = 1'b0;
    end
    if (hpsc_grant) begin
      hpsc_request_next = 1'b0;
    end
    if (read_grant) begin
      read_pending_next = 1'b0;
    end
    if (complete_grant) begin
      complete_request_next = 1'b0;
    end

    case (state)
      STATE_GUEST_PROBE: begin
        if (gpsc_response) begin
          if (gpsc_hit) begin
            // Read the entry of the table that the hit names
            table_page_next = gpsc_response_data;
            table_load = 1'b1;
            guest_level_next = gpsc_level - 2'd1;
            read_pending_next = 1'b1;
            state_next = STATE_GUEST_READ;
          end else if (gpsc_level != 2'd3) begin
            // Probe one level closer to the root
            gpsc_level_next = gpsc_level + 2'd1;
            gpsc_request_next = 1'b1;
            gpsc_fill_next = 1'b0;
          end else begin
            // Translate the guest root
            gpa_next = guest_root;
            gpa_load = 1'b1;
            guest_level_next = 2'd3;
            final_phase_next = 1'b0;
            translate_start = 1'b1;
          end
        end
      end

      STATE_HOST_PROBE: begin
        if (ntlb_response) begin
          ntlb_wait_next = 1'b0;
          if (ntlb_hit) begin
            ntlb_found_next = 1'b1;
            host_large_next = ntlb_response_large;
            host_read_next = ntlb_response_read;
            host_write_next = ntlb_response_write;
            if (final_phase) begin
              ppn_next = ntlb_response_data;
              ppn_load = 1'b1;
            end else begin
              table_page_next = ntlb_response_data;
              table_load = 1'b1;
            end
          end
        end
        if (hpsc_response) begin
          hpsc_wait_next = 1'b0;
          if (hpsc_hit && !ntlb_hit_now) begin
            hpsc_found_next = 1'b1;
            table_page_next = hpsc_response_data;
            table_load = 1'b1;
            host_level_next = hpsc_level - 2'd1;
          end
        end
        if (probes_done) begin
          if (ntlb_hit_now) begin
            host_done = 1'b1;
          end else if (hpsc_hit_now) begin
            // Walk on from the cached host table
            read_pending_next = 1'b1;
            state_next = STATE_HOST_READ;
          end else if (hpsc_level != 2'd3) begin
            // Probe the host cache one level closer to the root
            hpsc_level_next = hpsc_level + 2'd1;
            hpsc_request_next = 1'b1;
            hpsc_fill_next = 1'b0;
            hpsc_wait_next = 1'b1;
          end else begin
            // Walk from the host root
            table_page_next = host_root;
            table_load = 1'b1;
            host_level_next = 2'd3;
            read_pending_next = 1'b1;
            state_next = STATE_HOST_READ;
          end
        end
      end

      STATE_HOST_READ: begin
        if (read_response) begin
          if (read_error) begin
            fault_next = FAULT_BUS_ERROR;
            complete_request_next = 1'b1;
            state_next = STATE_COMPLETE;
          end else if (!entry_present) begin
            fault_next = FAULT_HOST_NOT_PRESENT;
            complete_request_next = 1'b1;
            state_next = STATE_COMPLETE;
          end else if (host_leaf_next) begin
            // Host leaf ends the host translation
            host_large_next = host_level == 2'd1;
            host_read_next = read_entry[1];
            host_write_next = read_entry[2];
            if (final_phase) begin
              ppn_next = host_leaf_page;
              ppn_load = 1'b1;
            end else begin
              table_page_next = host_leaf_page;
              table_load = 1'b1;
            end
            if (!fill_blocked) begin
              ntlb_request_next = 1'b1;
              ntlb_fill_next = 1'b1;
            end
            host_done = 1'b1;
          end else begin
            // Fill the host cache and read the next host table
            table_page_next = entry_page;
            table_load = 1'b1;
            host_level_next = host_level - 2'd1;
            if (!fill_blocked) begin
              hpsc_request_next = 1'b1;
              hpsc_fill_next = 1'b1;
              hpsc_level_next = host_level;
            end
            read_pending_next = 1'b1;
          end
        end
      end

      STATE_GUEST_READ: begin
        if (read_response) begin
          if (read_error) begin
            fault_next = FAULT_BUS_ERROR;
            complete_request_next = 1'b1;
            state_next = STATE_COMPLETE;
          end else if (!entry_present) begin
            fault_next = FAULT_GUEST_NOT_PRESENT;
            complete_request_next = 1'b1;
            state_next = STATE_COMPLETE;
          end else if (guest_leaf_next) begin
            // Translate the final guest physical page
            gpa_next = (guest_level == 2'd1) ? leaf_2m_page : entry_page;
            gpa_load = 1'b1;
            final_phase_next = 1'b1;
            translate_start = 1'b1;
          end else begin
            // Translate the next guest table
            gpa_next = entry_page;
            gpa_load = 1'b1;
            guest_level_next = guest_level - 2'd1;
            final_phase_next = 1'b0;
            translate_start = 1'b1;
          end
        end
      end

      default: begin
      end
    endcase

    // Start a host translation of the loaded page
    if (translate_start) begin
      ntlb_request_next = 1'b1;
      ntlb_fill_next = 1'b0;
      ntlb_wait_next = 1'b1;
      ntlb_found_next = 1'b0;
      hpsc_found_next = 1'b0;
      hpsc_request_next = 1'b1;
      hpsc_fill_next = 1'b0;
      hpsc_level_next = 2'd1;
      hpsc_wait_next = 1'b1;
      state_next = STATE_HOST_PROBE;
    end

    // Finish a host translation
    if (host_done) begin
      if (final_phase) begin
        complete_request_next = 1'b1;
        state_next = STATE_COMPLETE;
      end else begin
        if (guest_level != 2'd3 && !fill_blocked) begin
          gpsc_request_next = 1'b1;
          gpsc_fill_next = 1'b1;
          gpsc_level_next = guest_level + 2'd1;
        end
        read_pending_next = 1'b1;
        state_next = STATE_GUEST_READ;
      end
    end

    // Drop fills that have not been granted when an invalidation is accepted
    if (inv_start) begin
      if (gpsc_fill_next) begin
        gpsc_request_next = 1'b0;
      end
      if (ntlb_fill_next) begin
        ntlb_request_next = 1'b0;
      end
      if (hpsc_fill_next) begin
        hpsc_request_next = 1'b0;
      end
    end

    // End the walk once the completion and the last fill are granted
    if (walk_ending) begin
      state_next = STATE_IDLE;
    end

    // Start or restart a walk
    if (start || restart) begin
      fault_next = FAULT_NONE;
      read_pending_next = 1'b0;
      ntlb_wait_next = 1'b0;
      hpsc_wait_next = 1'b0;
      ntlb_found_next = 1'b0;
      ntlb_request_next = 1'b0;
      ntlb_fill_next = 1'b0;
      hpsc_request_next = 1'b0;
      hpsc_fill_next = 1'b0;
      host_large_next = 1'b0;
      host_read_next = 1'b0;
      host_write_next = 1'b0;
      final_phase_next = 1'b0;
      gpsc_level_next = 2'd1;
      gpsc_fill_next = 1'b0;
      if (!start_context_valid) begin
        fault_next = FAULT_NO_CONTEXT;
        gpsc_request_next = 1'b0;
        complete_request_next = 1'b1;
        state_next = STATE_COMPLETE;
      end else begin
        gpsc_request_next = restart || !start_probe_issued;
        complete_request_next = 1'b0;
        state_next = STATE_GUEST_PROBE;
      end
    end
  end

  // A piece walk serves one piece of a split span alone, so it fills nothing and takes no merges
  assign piece_restart = restart && start_piece;

  // Dependents count and merge state
  // The zero test of the next count is formed from the present count, so that a late attach or
  // release only steers a select. A walk takes merges until the walker starts again, also once it is
  // free, because spans that missed the translation cache during the walk can still wait in front of
  // the allocation stage. The allocation stage decides which spans an ended walk takes. No walk takes
  // merges after an invalidation.
  always_comb begin
    count_next = count;
    if (start) begin
      count_next = 8'd1;
    end else if (attach && !release_one) begin
      count_next = count + 8'd1;
    end else if (release_one && !attach) begin
      count_next = count - 8'd1;
    end
    if (attach == release_one) begin
      count_zero_next = count == 8'd0;
    end else begin
      count_zero_next = release_one && count == 8'd1;
    end
    idle_next = (state == STATE_IDLE || walk_ending) && !start && !restart;
    free_next = idle_next && count_zero_next;
    accepting_next = accepting;
    if (piece_restart) begin
      accepting_next = 1'b0;
    end else if (start || restart) begin
      accepting_next = 1'b1;
    end else if (inv_start) begin
      accepting_next = 1'b0;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      count <= '0;
      free <= 1'b1;
      accepting <= 1'b0;
      stale <= 1'b0;
      read_pending <= 1'b0;
      ntlb_wait <= 1'b0;
      hpsc_wait <= 1'b0;
      gpsc_request <= 1'b0;
      ntlb_request <= 1'b0;
      hpsc_request <= 1'b0;
      read_request <= 1'b0;
      complete_request <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      free <= free_next;
      accepting <= accepting_next;
      if (piece_restart) begin
        stale <= 1'b1;
      end else if (start || restart) begin
        stale <= 1'b0;
      end else if (inv_start) begin
        stale <= 1'b1;
      end
      read_pending <= read_pending_next;
      ntlb_wait <= ntlb_wait_next;
      hpsc_wait <= hpsc_wait_next;
      gpsc_request <= gpsc_request_next;
      ntlb_request <= ntlb_request_next;
      hpsc_request <= hpsc_request_next;
      read_request <= read_request_next;
      complete_request <= complete_request_next;
    end
  end

  // Walk step registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fault <= FAULT_NONE;
      guest_level <= '0;
      host_level <= '0;
      final_phase <= 1'b0;
      ntlb_found <= 1'b0;
      hpsc_found <= 1'b0;
      gpsc_fill <= 1'b0;
      gpsc_level <= '0;
      ntlb_fill <= 1'b0;
      hpsc_fill <= 1'b0;
      hpsc_level <= '0;
      host_large <= 1'b0;
      host_read <= 1'b0;
      host_write <= 1'b0;
    end else begin
      fault <= fault_next;
      guest_level <= guest_level_next;
      host_level <= host_level_next;
      final_phase <= final_phase_next;
      ntlb_found <= ntlb_found_next;
      hpsc_found <= hpsc_found_next;
      gpsc_fill <= gpsc_fill_next;
      gpsc_level <= gpsc_level_next;
      ntlb_fill <= ntlb_fill_next;
      hpsc_fill <= hpsc_fill_next;
      hpsc_level <= hpsc_level_next;
      host_large <= host_large_next;
      host_read <= host_read_next;
      host_write <= host_write_next;
    end
  end

  // Guest leaf attributes
  always_ff @(posedge clk) begin
    if (rst || start || restart) begin
      guest_large <= 1'b0;
      guest_read <= 1'b0;
      guest_write <= 1'b0;
    end else if (state == STATE_GUEST_READ && read_response && guest_leaf_next) begin
      guest_large <= guest_level == 2'd1;
      guest_read <= read_entry[1];
      guest_write <= read_entry[2];
    end
  end

  // Key, walk page and roots
  // The walk page bits differ from the key's low page bits only in a piece walk.
  assign context_load = start || restart;

  ptw_clock_gate u_context_gate (
    .clk(clk),
    .enable(context_load),
    .test_enable(scan_en),
    .gated_clk(context_clock)
  );

  always_ff @(posedge context_clock) begin
    key <= start_key;
    walk_low <= start_walk_low;
    guest_root <= start_guest_root;
    host_root <= start_host_root;
  end

  // Guest physical page
  ptw_clock_gate u_gpa_gate (
    .clk(clk),
    .enable(gpa_load),
    .test_enable(scan_en),
    .gated_clk(gpa_clock)
  );

  always_ff @(posedge gpa_clock) begin
    host_page <= gpa_next;
  end

  // Table page
  ptw_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_load),
    .test_enable(scan_en),
    .gated_clk(table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_page <= table_page_next;
  end

  // Result page
  ptw_clock_gate u_ppn_gate (
    .clk(clk),
    .enable(ppn_load),
    .test_enable(scan_en),
    .gated_clk(ppn_clock)
  );

  always_ff @(posedge ppn_clock) begin
    result_ppn <= ppn_next;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) start |-> free);
  assert property (@(posedge clk) disable iff (rst) restart |-> state == STATE_IDLE && count != 8'd0);
  assert property (@(posedge clk) disable iff (rst) release_one |-> count != 8'd0 || attach);
  assert property (@(posedge clk) disable iff (rst) read_response |-> state == STATE_HOST_READ || state == STATE_GUEST_READ);

endmodule
