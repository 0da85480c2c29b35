// Nested two-stage translation prefetcher

module datolite_ptw
  import ptw_pkg::*;
#(
  parameter int WALKERS = 9,
  parameter logic [3:0] METAL_REVISION = 4'd0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [255:0] desc_data,

  output logic span_valid,
  input  logic span_ready,
  output logic [127:0] span_data,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [47:0] axi_araddr,
  output logic [4:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic [3:0] axi_arcache,
  output logic [2:0] axi_arprot,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [4:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic ahb_resp,
  output logic fault_irq,

  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // core reset
  logic rst;

  // span side nets
  logic issue;
  logic issue_allow;
  logic slot_available;
  logic [SLOT_BITS-1:0] tail_slot;
  logic g_valid;
  logic [VA_BITS-1:0] g_gva;
  logic [15:0] g_length;
  logic [1:0] g_stream;
  logic g_write;
  logic g_cut_2m;
  logic g_last;
  logic [VMID_BITS-1:0] g_vmid;
  logic [ASID_BITS-1:0] g_asid;
  logic [SLOT_BITS-1:0] g_slot;
  logic q_write_valid;
  logic [SLOT_BITS-1:0] q_write_slot;
  logic q_write_hit;
  logic [127:0] q_write_data;
  logic region_hit_valid;
  logic [VMID_BITS-1:0] region_hit_vmid;
  logic [ASID_BITS-1:0] region_hit_asid;
  logic [26:0] region_hit_page;
  logic region_clear;

  // span side to walk side
  logic miss_valid;
  miss_req_t miss_req;
  logic [4:0] miss_free;
  logic alloc_valid;
  alloc_result_t alloc_result;
  logic cmp_valid;
  completion_t cmp;
  logic [SLOT_BITS-1:0] queue_head;
  logic [SLOT_BITS:0] queue_used;
  logic queue_left;
  logic park_valid;
  logic [WALKER_ID_BITS-1:0] park_source;
  logic [WALKER_ID_BITS-1:0] park_target;
  logic release_valid;
  logic [WALKER_ID_BITS-1:0] release_walker;
  logic retry_valid;
  logic [WALKER_ID_BITS-1:0] retry_walker;
  logic retry_piece;
  logic [8:0] retry_page;
  logic inv_start;
  inv_cmd_t inv_cmd;
  logic inv_active;
  logic walk_sweep_done;

  // register block to core
  logic ctx_write_valid;
  ctx_write_t ctx_write;
  logic inv_req_valid;
  inv_cmd_t inv_req;
  logic inv_req_done;
  logic head_cmd_valid;
  logic head_cmd_abort;
  logic head_cmd_done;
  logic fault_valid;
  fault_record_t fault_record;

  // test
  logic mbist_start;
  logic [41:0] mbist_status;
  logic mbist_active;
  logic mbist_clear;
  mbist_req_t mbist_req_tcache;
  mbist_req_t mbist_req_gpsc;
  mbist_req_t mbist_req_ntlb;
  mbist_req_t mbist_req_hpsc;
  mbist_req_t mbist_req_queue;
  logic [7:0][63:0] lookup_mbist_rdata;
  logic [1:0][63:0] queue_mbist_rdata;

  // walk side nets
  walk_key_t [WALKERS-1:0] walker_key;
  logic [WALKERS-1:0] walker_accepting;
  logic [WALKERS-1:0] walker_free;
  logic [WALKERS-1:0] walker_idle;
  logic [WALKERS-1:0] walker_start;
  logic [WALKERS-1:0] walker_restart;
  logic [WALKERS-1:0] walker_attach;
  logic [WALKERS-1:0] walker_release;
  walk_key_t start_key;
  logic [8:0] start_walk_low;
  logic start_piece;
  logic start_context_valid;
  logic [35:0] start_guest_root;
  logic [35:0] start_host_root;
  logic start_probe_issued;
  logic first_probe_valid;
  logic [4:0] first_probe_walker;
  logic first_probe_ready;
  logic first_probe_commit;
  logic [15:0] ctx_lookup_vmid;
  logic [15:0] ctx_lookup_asid;
  logic [15:0] ctx_lookup_match;
  logic [15:0] ctx_read_match;
  logic ctx_read_hit;
  logic [35:0] ctx_read_guest_root;
  logic [35:0] ctx_read_host_root;
  logic [WALKERS-1:0] walker_complete;
  logic [WALKERS-1:0] walker_complete_grant;
  logic [WALKERS-1:0][35:0] walker_result_ppn;
  logic [WALKERS-1:0] walker_result_2m;
  logic [WALKERS-1:0] walker_result_read;
  logic [WALKERS-1:0] walker_result_write;
  logic [WALKERS-1:0][2:0] walker_result_fault;
  logic [WALKERS-1:0] walker_result_stale;
  logic [WALKERS-1:0][35:0] walker_host_page;
  logic [WALKERS-1:0] gpsc_request;
  logic [WALKERS-1:0] gpsc_fill;
  logic [WALKERS-1:0][1:0] gpsc_level;
  logic [WALKERS-1:0][35:0] gpsc_data;
  logic [WALKERS-1:0] gpsc_grant;
  logic [WALKERS-1:0] gpsc_response;
  logic gpsc_hit;
  logic [35:0] gpsc_response_data;
  logic gpsc_sweep_done;
  logic [WALKERS-1:0] ntlb_request;
  logic [WALKERS-1:0] ntlb_fill;
  logic [WALKERS-1:0][35:0] ntlb_data;
  logic [WALKERS-1:0] ntlb_large;
  logic [WALKERS-1:0] ntlb_perm_read;
  logic [WALKERS-1:0] ntlb_perm_write;
  logic [WALKERS-1:0] ntlb_grant;
  logic [WALKERS-1:0] ntlb_response;
  logic ntlb_hit;
  logic [35:0] ntlb_response_data;
  logic ntlb_response_large;
  logic ntlb_response_read;
  logic ntlb_response_write;
  logic ntlb_sweep_done;
  logic [WALKERS-1:0] hpsc_request;
  logic [WALKERS-1:0] hpsc_fill;
  logic [WALKERS-1:0][1:0] hpsc_level;
  logic [WALKERS-1:0][35:0] hpsc_data;
  logic [WALKERS-1:0] hpsc_grant;
  logic [WALKERS-1:0] hpsc_response;
  logic hpsc_hit;
  logic [35:0] hpsc_response_data;
  logic hpsc_sweep_done;
  logic [WALKERS-1:0] read_request;
  logic [WALKERS-1:0][41:0] read_line;
  logic [WALKERS-1:0][2:0] read_select;
  logic [WALKERS-1:0] read_grant;
  logic [WALKERS-1:0] read_response;
  logic read_error;
  logic [63:0] read_entry;
  logic [3:0][63:0] gpsc_mbist_rdata;
  logic [3:0][63:0] ntlb_mbist_rdata;
  logic [1:0][63:0] hpsc_mbist_rdata;

  // Tie off the scan chains, which are stitched after synthesis
  assign scan_out = 8'd0;

  ptw_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  // stream front end
  ptw_stream_frontend u_frontend (
    .clk(clk),
    .rst(rst),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .issue_allow(issue_allow),
    .slot_available(slot_available),
    .tail_slot(tail_slot),
    .issue(issue),
    .g_valid(g_valid),
    .g_gva(g_gva),
    .g_length(g_length),
    .g_stream(g_stream),
    .g_write(g_write),
    .g_cut_2m(g_cut_2m),
    .g_last(g_last),
    .g_vmid(g_vmid),
    .g_asid(g_asid),
    .g_slot(g_slot),
    .region_hit_valid(region_hit_valid),
    .region_hit_vmid(region_hit_vmid),
    .region_hit_asid(region_hit_asid),
    .region_hit_page(region_hit_page),
    .region_clear(region_clear),
    .inv_active(inv_active),
    .cmp_valid(cmp_valid),
    .cmp(cmp)
  );

  // translation cache
  ptw_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .g_valid(g_valid),
    .g_gva(g_gva),
    .g_length(g_length),
    .g_stream(g_stream),
    .g_write(g_write),
    .g_cut_2m(g_cut_2m),
    .g_last(g_last),
    .g_vmid(g_vmid),
    .g_asid(g_asid),
    .g_slot(g_slot),
    .issue_allow(issue_allow),
    .miss_valid(miss_valid),
    .miss_req(miss_req),
    .miss_free(miss_free),
    .cmp_valid(cmp_valid),
    .cmp(cmp),
    .q_write_valid(q_write_valid),
    .q_write_slot(q_write_slot),
    .q_write_hit(q_write_hit),
    .q_write_data(q_write_data),
    .region_hit_valid(region_hit_valid),
    .region_hit_vmid(region_hit_vmid),
    .region_hit_asid(region_hit_asid),
    .region_hit_page(region_hit_page),
    .region_clear(region_clear),
    .inv_req_valid(inv_req_valid),
    .inv_req(inv_req),
    .inv_req_done(inv_req_done),
    .inv_start(inv_start),
    .inv_cmd(inv_cmd),
    .inv_active(inv_active),
    .walk_sweep_done(walk_sweep_done),
    .mbist_req(mbist_req_tcache),
    .mbist_clear(mbist_clear),
    .mbist_rdata(lookup_mbist_rdata)
  );

  // span queue
  ptw_span_queue #(
    .WALKERS(WALKERS)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .issue(issue),
    .tail_slot(tail_slot),
    .slot_available(slot_available),
    .q_write_valid(q_write_valid),
    .q_write_slot(q_write_slot),
    .q_write_hit(q_write_hit),
    .q_write_data(q_write_data),
    .alloc_valid(alloc_valid),
    .alloc_result(alloc_result),
    .cmp_valid(cmp_valid),
    .cmp(cmp),
    .queue_head(queue_head),
    .queue_used(queue_used),
    .queue_left(queue_left),
    .park_valid(park_valid),
    .park_source(park_source),
    .park_target(park_target),
    .release_valid(release_valid),
    .release_walker(release_walker),
    .retry_valid(retry_valid),
    .retry_walker(retry_walker),
    .retry_piece(retry_piece),
    .retry_page(retry_page),
    .inv_active(inv_active),
    .head_cmd_valid(head_cmd_valid),
    .head_cmd_abort(head_cmd_abort),
    .head_cmd_done(head_cmd_done),
    .fault_valid(fault_valid),
    .fault_record(fault_record),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .mbist_req(mbist_req_queue),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_rdata(queue_mbist_rdata)
  );

  // context table
  ptw_context_table u_ctx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ctx_write_valid(ctx_write_valid),
    .ctx_write(ctx_write),
    .lookup_vmid(ctx_lookup_vmid),
    .lookup_asid(ctx_lookup_asid),
    .lookup_match(ctx_lookup_match),
    .read_match(ctx_read_match),
    .read_hit(ctx_read_hit),
    .read_guest_root(ctx_read_guest_root),
    .read_host_root(ctx_read_host_root)
  );

  // walker allocation
  ptw_walker_alloc #(
    .WALKERS(WALKERS)
  ) u_alloc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_req(miss_req),
    .miss_free(miss_free),
    .alloc_valid(alloc_valid),
    .alloc_result(alloc_result),
    .release_valid(release_valid),
    .release_walker(release_walker),
    .retry_valid(retry_valid),
    .retry_walker(retry_walker),
    .retry_piece(retry_piece),
    .retry_page(retry_page),
    .inv_start(inv_start),
    .inv_active(inv_active),
    .gpsc_sweep_done(gpsc_sweep_done),
    .ntlb_sweep_done(ntlb_sweep_done),
    .hpsc_sweep_done(hpsc_sweep_done),
    .walk_sweep_done(walk_sweep_done),
    .ctx_lookup_vmid(ctx_lookup_vmid),
    .ctx_lookup_asid(ctx_lookup_asid),
    .ctx_lookup_match(ctx_lookup_match),
    .ctx_read_match(ctx_read_match),
    .ctx_read_hit(ctx_read_hit),
    .ctx_read_guest_root(ctx_read_guest_root),
    .ctx_read_host_root(ctx_read_host_root),
    .walker_key(walker_key),
    .walker_accepting(walker_accepting),
    .walker_free(walker_free),
    .walker_idle(walker_idle),
    .queue_head(queue_head),
    .queue_used(queue_used),
    .queue_left(queue_left),
    .walker_start(walker_start),
    .walker_restart(walker_restart),
    .walker_attach(walker_attach),
    .walker_release(walker_release),
    .start_key(start_key),
    .start_walk_low(start_walk_low),
    .start_piece(start_piece),
    .start_context_valid(start_context_valid),
    .start_guest_root(start_guest_root),
    .start_host_root(start_host_root),
    .start_probe_issued(start_probe_issued),
    .first_probe_valid(first_probe_valid),
    .first_probe_walker(first_probe_walker),
    .first_probe_ready(first_probe_ready),
    .first_probe_commit(first_probe_commit),
    .walker_complete(walker_complete),
    .walker_result_ppn(walker_result_ppn),
    .walker_result_2m(walker_result_2m),
    .walker_result_read(walker_result_read),
    .walker_result_write(walker_result_write),
    .walker_result_fault(walker_result_fault),
    .walker_result_stale(walker_result_stale),
    .walker_complete_grant(walker_complete_grant),
    .cmp_valid(cmp_valid),
    .cmp(cmp),
    .park_valid(park_valid),
    .park_source(park_source),
    .park_target(park_target)
  );

  // walkers
  for (genvar i = 0; i < WALKERS; i++) begin : gen_walker
    ptw_walker u_walker (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .start(walker_start[i]),
      .restart(walker_restart[i]),
      .attach(walker_attach[i]),
      .release_one(walker_release[i]),
      .start_key(start_key),
      .start_walk_low(start_walk_low),
      .start_piece(start_piece),
      .start_context_valid(start_context_valid),
      .start_guest_root(start_guest_root),
      .start_host_root(start_host_root),
      .start_probe_issued(start_probe_issued),
      .inv_start(inv_start),
      .key(walker_key[i]),
      .accepting(walker_accepting[i]),
      .free(walker_free[i]),
      .idle(walker_idle[i]),
      .gpsc_request(gpsc_request[i]),
      .gpsc_fill(gpsc_fill[i]),
      .gpsc_level(gpsc_level[i]),
      .gpsc_data(gpsc_data[i]),
      .gpsc_grant(gpsc_grant[i]),
      .gpsc_response(gpsc_response[i]),
      .gpsc_hit(gpsc_hit),
      .gpsc_response_data(gpsc_response_data),
      .host_page(walker_host_page[i]),
      .ntlb_request(ntlb_request[i]),
      .ntlb_fill(ntlb_fill[i]),
      .ntlb_data(ntlb_data[i]),
      .ntlb_large(ntlb_large[i]),
      .ntlb_perm_read(ntlb_perm_read[i]),
      .ntlb_perm_write(ntlb_perm_write[i]),
      .ntlb_grant(ntlb_grant[i]),
      .ntlb_response(ntlb_response[i]),
      .ntlb_hit(ntlb_hit),
      .ntlb_response_data(ntlb_response_data),
      .ntlb_response_large(ntlb_response_large),
      .ntlb_response_read(ntlb_response_read),
      .ntlb_response_write(ntlb_response_write),
      .hpsc_request(hpsc_request[i]),
      .hpsc_fill(hpsc_fill[i]),
      .hpsc_level(hpsc_level[i]),
      .hpsc_data(hpsc_data[i]),
      .hpsc_grant(hpsc_grant[i]),
      .hpsc_response(hpsc_response[i]),
      .hpsc_hit(hpsc_hit),
      .hpsc_response_data(hpsc_response_data),
      .read_request(read_request[i]),
      .read_line(read_line[i]),
      .read_select(read_select[i]),
      .read_grant(read_grant[i]),
      .read_response(read_response[i]),
      .read_error(read_error),
      .read_entry(read_entry),
      .complete_request(walker_complete[i]),
      .result_ppn(walker_result_ppn[i]),
      .result_2m(walker_result_2m[i]),
      .result_read(walker_result_read[i]),
      .result_write(walker_result_write[i]),
      .result_fault(walker_result_fault[i]),
      .result_stale(walker_result_stale[i]),
      .complete_grant(walker_complete_grant[i])
    );
  end

  // guest paging-structure cache
  ptw_walk_cache #(
    .WALKERS(WALKERS),
    .KIND(0)
  ) u_gpsc (
    .clk(clk),
    .rst(rst),
    .request(gpsc_request),
    .request_fill(gpsc_fill),
    .request_level(gpsc_level),
    .request_key(walker_key),
    .request_page('0),
    .request_data(gpsc_data),
    .request_large('0),
    .request_perm_read('0),
    .request_perm_write('0),
    .grant(gpsc_grant),
    .first_valid(first_probe_valid),
    .first_walker(first_probe_walker),
    .first_key(start_key),
    .first_ready(first_probe_ready),
    .first_commit(first_probe_commit),
    .response(gpsc_response),
    .response_hit(gpsc_hit),
    .response_data(gpsc_response_data),
    .response_large(),
    .response_read(),
    .response_write(),
    .inv_start(inv_start),
    .inv_cmd(inv_cmd),
    .sweep_done(gpsc_sweep_done),
    .mbist(mbist_req_gpsc),
    .mbist_clear(mbist_clear),
    .mbist_rdata(gpsc_mbist_rdata)
  );

  // nested TLB
  ptw_walk_cache #(
    .WALKERS(WALKERS),
    .KIND(1)
  ) u_ntlb (
    .clk(clk),
    .rst(rst),
    .request(ntlb_request),
    .request_fill(ntlb_fill),
    .request_level('0),
    .request_key(walker_key),
    .request_page(walker_host_page),
    .request_data(ntlb_data),
    .request_large(ntlb_large),
    .request_perm_read(ntlb_perm_read),
    .request_perm_write(ntlb_perm_write),
    .grant(ntlb_grant),
    .first_valid(1'b0),
    .first_walker('0),
    .first_key('0),
    .first_ready(),
    .first_commit(1'b0),
    .response(ntlb_response),
    .response_hit(ntlb_hit),
    .response_data(ntlb_response_data),
    .response_large(ntlb_response_large),
    .response_read(ntlb_response_read),
    .response_write(ntlb_response_write),
    .inv_start(inv_start),
    .inv_cmd(inv_cmd),
    .sweep_done(ntlb_sweep_done),
    .mbist(mbist_req_ntlb),
    .mbist_clear(mbist_clear),
    .mbist_rdata(ntlb_mbist_rdata)
  );

  // host paging-structure cache
  ptw_walk_cache #(
    .WALKERS(WALKERS),
    .KIND(2)
  ) u_hpsc (
    .clk(clk),
    .rst(rst),
    .request(hpsc_request),
    .request_fill(hpsc_fill),
    .request_level(hpsc_level),
    .request_key(walker_key),
    .request_page(walker_host_page),
    .request_data(hpsc_data),
    .request_large('0),
    .request_perm_read('0),
    .request_perm_write('0),
    .grant(hpsc_grant),
    .first_valid(1'b0),
    .first_walker('0),
    .first_key('0),
    .first_ready(),
    .first_commit(1'b0),
    .response(hpsc_response),
    .response_hit(hpsc_hit),
    .response_data(hpsc_response_data),
    .response_large(),
    .response_read(),
    .response_write(),
    .inv_start(inv_start),
    .inv_cmd(inv_cmd),
    .sweep_done(hpsc_sweep_done),
    .mbist(mbist_req_hpsc),
    .mbist_clear(mbist_clear),
    .mbist_rdata(hpsc_mbist_rdata)
  );

  // AXI read master
  ptw_axi_read #(
    .WALKERS(WALKERS)
  ) u_axi (
    .clk(clk),
    .rst(rst),
    .read_request(read_request),
    .read_line(read_line),
    .read_select(read_select),
    .read_grant(read_grant),
    .read_response(read_response),
    .read_error(read_error),
    .read_entry(read_entry),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // metal revision of the layout
  logic [3:0] metal_revision;

  ptw_metal_revision #(
    .REVISION(METAL_REVISION)
  ) u_metal_revision (
    .revision(metal_revision)
  );

  // register block
  ptw_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .fault_irq(fault_irq),
    .clk(clk),
    .rst(rst),
    .walkers(8'(WALKERS)),
    .metal_revision(metal_revision),
    .ctx_write_valid(ctx_write_valid),
    .ctx_write(ctx_write),
    .inv_req_valid(inv_req_valid),
    .inv_req(inv_req),
    .inv_req_done(inv_req_done),
    .head_cmd_valid(head_cmd_valid),
    .head_cmd_abort(head_cmd_abort),
    .head_cmd_done(head_cmd_done),
    .fault_valid(fault_valid),
    .fault_record(fault_record)
  );

  // test access port
  ptw_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_status(mbist_status)
  );

  // memory BIST
  ptw_mbist u_mbist (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tck(tck),
    .trst_n(trst_n),
    .mbist_start(mbist_start),
    .mbist_status(mbist_status),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_req_tcache(mbist_req_tcache),
    .mbist_req_gpsc(mbist_req_gpsc),
    .mbist_req_ntlb(mbist_req_ntlb),
    .mbist_req_hpsc(mbist_req_hpsc),
    .mbist_req_queue(mbist_req_queue),
    .rdata_tcache(lookup_mbist_rdata),
    .rdata_gpsc(gpsc_mbist_rdata),
    .rdata_ntlb(ntlb_mbist_rdata),
    .rdata_hpsc(hpsc_mbist_rdata),
    .rdata_queue(queue_mbist_rdata)
  );

endmodule
