// Guest level of the walker

// The walker is compared with a copy that clears bit 1 of the guest level when a guest entry is not
// present. Such an entry ends the walk, and the guest probe of the next walk writes the level before
// anything reads it. Until then only the read address and entry select see the level, and the read
// arbiter takes those only with a read request.
module walker_level_check
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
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
  input  logic gpsc_grant,
  input  logic gpsc_response,
  input  logic gpsc_hit,
  input  logic [PAGE_BITS-1:0] gpsc_response_data,
  input  logic ntlb_grant,
  input  logic ntlb_response,
  input  logic ntlb_hit,
  input  logic [PAGE_BITS-1:0] ntlb_response_data,
  input  logic ntlb_response_large,
  input  logic ntlb_response_read,
  input  logic ntlb_response_write,
  input  logic hpsc_grant,
  input  logic hpsc_response,
  input  logic hpsc_hit,
  input  logic [PAGE_BITS-1:0] hpsc_response_data,
  input  logic read_grant,
  input  logic read_response,
  input  logic read_error,
  input  logic [63:0] read_entry,
  input  logic complete_grant
);
  // State codes of the walker
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] GUEST_PROBE = 3'd1;
  localparam logic [2:0] HOST_READ = 3'd3;
  localparam logic [2:0] GUEST_READ = 3'd4;
  localparam logic [2:0] COMPLETE = 3'd5;

  // Outputs of the walker
  walk_key_t key;
  logic accepting;
  logic free;
  logic idle;
  logic gpsc_request;
  logic gpsc_fill;
  logic [1:0] gpsc_level;
  logic [PAGE_BITS-1:0] gpsc_data;
  logic [PAGE_BITS-1:0] host_page;
  logic ntlb_request;
  logic ntlb_fill;
  logic [PAGE_BITS-1:0] ntlb_data;
  logic ntlb_large;
  logic ntlb_perm_read;
  logic ntlb_perm_write;
  logic hpsc_request;
  logic hpsc_fill;
  logic [1:0] hpsc_level;
  logic [PAGE_BITS-1:0] hpsc_data;
  logic read_request;
  logic [41:0] read_line;
  logic [2:0] read_select;
  logic complete_request;
  logic [PAGE_BITS-1:0] result_ppn;
  logic result_2m;
  logic result_read;
  logic result_write;
  logic [2:0] result_fault;
  logic result_stale;

  // Outputs of the mutant
  walk_key_t mutant_key;
  logic mutant_accepting;
  logic mutant_free;
  logic mutant_idle;
  logic mutant_gpsc_request;
  logic mutant_gpsc_fill;
  logic [1:0] mutant_gpsc_level;
  logic [PAGE_BITS-1:0] mutant_gpsc_data;
  logic [PAGE_BITS-1:0] mutant_host_page;
  logic mutant_ntlb_request;
  logic mutant_ntlb_fill;
  logic [PAGE_BITS-1:0] mutant_ntlb_data;
  logic mutant_ntlb_large;
  logic mutant_ntlb_perm_read;
  logic mutant_ntlb_perm_write;
  logic mutant_hpsc_request;
  logic mutant_hpsc_fill;
  logic [1:0] mutant_hpsc_level;
  logic [PAGE_BITS-1:0] mutant_hpsc_data;
  logic mutant_read_request;
  logic [41:0] mutant_read_line;
  logic [2:0] mutant_read_select;
  logic mutant_complete_request;
  logic [PAGE_BITS-1:0] mutant_result_ppn;
  logic mutant_result_2m;
  logic mutant_result_read;
  logic mutant_result_write;
  logic [2:0] mutant_result_fault;
  logic mutant_result_stale;

  logic first_cycle;
  logic read_outstanding;
  logic others_equal;
  logic level_equal;
  logic [2:0] state;

  ptw_walker u_original (.*);

  ptw_walker_mutant u_mutant (
    .*,
    .key(mutant_key),
    .accepting(mutant_accepting),
    .free(mutant_free),
    .idle(mutant_idle),
    .gpsc_request(mutant_gpsc_request),
    .gpsc_fill(mutant_gpsc_fill),
    .gpsc_level(mutant_gpsc_level),
    .gpsc_data(mutant_gpsc_data),
    .host_page(mutant_host_page),
    .ntlb_request(mutant_ntlb_request),
    .ntlb_fill(mutant_ntlb_fill),
    .ntlb_data(mutant_ntlb_data),
    .ntlb_large(mutant_ntlb_large),
    .ntlb_perm_read(mutant_ntlb_perm_read),
    .ntlb_perm_write(mutant_ntlb_perm_write),
    .hpsc_request(mutant_hpsc_request),
    .hpsc_fill(mutant_hpsc_fill),
    .hpsc_level(mutant_hpsc_level),
    .hpsc_data(mutant_hpsc_data),
    .read_request(mutant_read_request),
    .read_line(mutant_read_line),
    .read_select(mutant_read_select),
    .complete_request(mutant_complete_request),
    .result_ppn(mutant_result_ppn),
    .result_2m(mutant_result_2m),
    .result_read(mutant_result_read),
    .result_write(mutant_result_write),
    .result_fault(mutant_result_fault),
    .result_stale(mutant_result_stale)
  );

  walker_environment u_environment (.*);

  // Compare the registers
  assign state = u_original.state;
  assign level_equal = u_original.guest_level == u_mutant.guest_level;
  assign others_equal =
    {u_original.state, u_original.count, u_original.free, u_original.accepting, u_original.stale,
     u_original.read_pending, u_original.ntlb_wait, u_original.hpsc_wait, u_original.gpsc_request,
     u_original.ntlb_request, u_original.hpsc_request, u_original.read_request,
     u_original.complete_request, u_original.fault, u_original.host_level, u_original.final_phase,
     u_original.ntlb_found, u_original.hpsc_found, u_original.gpsc_fill, u_original.gpsc_level,
     u_original.ntlb_fill, u_original.hpsc_fill, u_original.hpsc_level, u_original.host_large,
     u_original.host_read, u_original.host_write, u_original.guest_large, u_original.guest_read,
     u_original.guest_write, u_original.key, u_original.walk_low, u_original.guest_root,
     u_original.host_root, u_original.host_page, u_original.table_page, u_original.result_ppn} ==
    {u_mutant.state, u_mutant.count, u_mutant.free, u_mutant.accepting, u_mutant.stale,
     u_mutant.read_pending, u_mutant.ntlb_wait, u_mutant.hpsc_wait, u_mutant.gpsc_request,
     u_mutant.ntlb_request, u_mutant.hpsc_request, u_mutant.read_request, u_mutant.complete_request,
     u_mutant.fault, u_mutant.host_level, u_mutant.final_phase, u_mutant.ntlb_found, u_mutant.hpsc_found,
     u_mutant.gpsc_fill, u_mutant.gpsc_level, u_mutant.ntlb_fill, u_mutant.hpsc_fill,
     u_mutant.hpsc_level, u_mutant.host_large, u_mutant.host_read, u_mutant.host_write,
     u_mutant.guest_large, u_mutant.guest_read, u_mutant.guest_write, u_mutant.key, u_mutant.walk_low,
     u_mutant.guest_root, u_mutant.host_root, u_mutant.host_page, u_mutant.table_page,
     u_mutant.result_ppn};

  // Start both walkers in one state
  always_comb begin
    if (first_cycle) begin
      assume (others_equal && level_equal);
    end
  end

  // Compare the outputs
  // The read address and entry select count only with a read request, as the read arbiter takes them.
  always_comb begin
    if (!first_cycle) begin
      assert ({key, accepting, free, idle, gpsc_request, gpsc_fill, gpsc_level, gpsc_data, host_page,
               ntlb_request, ntlb_fill, ntlb_data, ntlb_large, ntlb_perm_read, ntlb_perm_write,
               hpsc_request, hpsc_fill, hpsc_level, hpsc_data, read_request, complete_request,
               result_ppn, result_2m, result_read, result_write, result_fault, result_stale} ==
              {mutant_key, mutant_accepting, mutant_free, mutant_idle, mutant_gpsc_request,
               mutant_gpsc_fill, mutant_gpsc_level, mutant_gpsc_data, mutant_host_page,
               mutant_ntlb_request, mutant_ntlb_fill, mutant_ntlb_data, mutant_ntlb_large,
               mutant_ntlb_perm_read, mutant_ntlb_perm_write, mutant_hpsc_request, mutant_hpsc_fill,
               mutant_hpsc_level, mutant_hpsc_data, mutant_read_request, mutant_complete_request,
               mutant_result_ppn, mutant_result_2m, mutant_result_read, mutant_result_write,
               mutant_result_fault, mutant_result_stale});
      assert (!read_request || (read_line == mutant_read_line && read_select == mutant_read_select));
    end
  end

  // Check the guest level
  // It differs only from a guest entry that is not present to the next guest probe, with no read pending.
  always_comb begin
    if (!first_cycle) begin
      assert (others_equal);
      assert (level_equal || ((state == IDLE || state == GUEST_PROBE || state == COMPLETE) &&
                              !u_original.read_pending && !read_request));
    end
  end

  // Check the walker's own states
  // These hold in the walker alone, and the induction needs them.
  always_comb begin
    if (!first_cycle) begin
      assert (!free || state == IDLE);
      assert (!read_request || u_original.read_pending);
      assert (!u_original.read_pending || state == HOST_READ || state == GUEST_READ);
      assert (!read_outstanding || ((state == HOST_READ || state == GUEST_READ) &&
                                    !u_original.read_pending && !read_request));
      assert (!complete_request || state == COMPLETE);
      assert (!ntlb_fill || state == GUEST_READ || state == COMPLETE || state == IDLE);
    end
  end
endmodule
