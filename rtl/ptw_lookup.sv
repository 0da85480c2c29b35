// Translation cache lookup

module ptw_lookup
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic g_valid,
  input  logic [VA_BITS-1:0] g_gva,
  input  logic [15:0] g_length,
  input  logic [1:0] g_stream,
  input  logic g_write,
  input  logic g_cut_2m,
  input  logic g_last,
  input  logic [VMID_BITS-1:0] g_vmid,
  input  logic [ASID_BITS-1:0] g_asid,
  input  logic [SLOT_BITS-1:0] g_slot,
  output logic issue_allow,

  output logic miss_valid,
  output miss_req_t miss_req,
  input  logic [4:0] miss_free,

  input  logic cmp_valid,
  input  completion_t cmp,

  output logic q_write_valid,
  output logic [SLOT_BITS-1:0] q_write_slot,
  output logic q_write_hit,
  output logic [127:0] q_write_data,

  output logic region_hit_valid,
  output logic [VMID_BITS-1:0] region_hit_vmid,
  output logic [ASID_BITS-1:0] region_hit_asid,
  output logic [26:0] region_hit_page,
  output logic region_clear,

  input  logic inv_req_valid,
  input  inv_cmd_t inv_req,
  output logic inv_req_done,
  output logic inv_start,
  output inv_cmd_t inv_cmd,
  output logic inv_active,
  input  logic walk_sweep_done,

  input  mbist_req_t mbist_req,
  input  logic mbist_clear,
  output logic [7:0][63:0] mbist_rdata
);

  localparam int WAYS = 4;
  localparam int SETS = 256;

  // invalidation states
  typedef enum logic [1:0] {
    INV_IDLE,
    INV_DRAIN,
    INV_SWEEP,
    INV_FINISH
  } inv_state_t;

  // span fields carried down the pipeline
  typedef struct packed {
    logic [VA_BITS-1:0] gva;
    logic [15:0] length;
    logic [1:0] stream;
    logic write;
    logic cut_2m;
    logic last;
    logic [VMID_BITS-1:0] vmid;
    logic [ASID_BITS-1:0] asid;
    logic [SLOT_BITS-1:0] slot;
  } span_t;

  // valid bits, replacement pointers and way 3 page size, all in flops
  logic [WAYS-1:0][SETS-1:0] entry_valid;
  logic [SETS-1:0][1:0] replace;
  logic [SETS-1:0] way3_large;

  // fill stages
  logic fill_a_valid;
  walk_key_t fill_a_key;
  logic [PAGE_BITS-1:0] fill_a_ppn;
  logic fill_a_2m;
  logic fill_a_read;
  logic fill_a_write;
  logic fill_b_valid;
  logic [WAYS-1:0] fill_b_way;
  logic fill_b_2m;
  logic [7:0] fill_b_index_4k;
  logic [7:0] fill_b_index_2m;
  logic [63:0] fill_b_tag;
  logic [63:0] fill_b_tag3;
  logic fill_b_advance;
  logic [1:0] fill_b_replace;
  logic [63:0] fill_b_data;

  // pipeline registers
  logic l1_span;
  logic l1_fill;
  logic l1_sweep;
  span_t l1;
  logic [7:0] l1_index_4k;
  logic [7:0] l1_index_2m;
  logic [WAYS-1:0] l1_tag_ce;
  logic [WAYS-1:0] l1_data_ce;
  logic [WAYS-1:0] l1_we;
  logic l1_fill_2m;
  logic [63:0] l1_tag_wdata;
  logic [63:0] l1_tag3_wdata;
  logic [63:0] l1_data_wdata;

  logic l2_span;
  logic l2_sweep;
  span_t l2;
  logic [7:0] l2_index;
  logic [WAYS-1:0] l2_entry_valid;

  logic l3_span;
  logic l3_sweep;
  span_t l3;
  logic [7:0] l3_index;
  logic [WAYS-1:0] l3_hit;
  logic [WAYS-1:0][63:0] l3_data;
  logic [WAYS-1:0] l3_clear;

  logic [WAYS-1:0][63:0] tag_rdata;
  logic [WAYS-1:0][63:0] data_rdata;

  // invalidation controller
  inv_state_t inv_state;
  logic [7:0] sweep_index;
  logic walk_done_seen;
  logic clear_all;
  logic pipeline_empty;
  logic sweep_empty;

  logic credit_ok;
  logic [2:0] in_flight;

  span_t g;
  assign g = '{gva: g_gva, length: g_length, stream: g_stream, write: g_write, cut_2m: g_cut_2m, last: g_last,
               vmid: g_vmid, asid: g_asid, slot: g_slot};

  // Issue credit
  // Count every span in G to L4, each of which may still push a miss, and leave room for the span that the
  // generator may issue in the cycle in which this flop is loaded as well.
  assign in_flight = 3'(g_valid) + 3'(l1_span) + 3'(l2_span) + 3'(l3_span) + 3'(q_write_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= {2'd0, miss_free} >= ({4'd0, in_flight} + 7'd2);
    end
  end

  assign issue_allow = credit_ok & ~fill_a_valid & ~inv_active;

  // Fill register, one cycle ahead of its L1 slot
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_a_valid <= 1'b0;
    end else begin
      fill_a_valid <= cmp_valid & ~cmp.stale & (cmp.fault == FAULT_NONE) & ~inv_active;
    end
    fill_a_key <= cmp.key;
    fill_a_ppn <= cmp.ppn;
    fill_a_2m <= cmp.page_2m;
    fill_a_read <= cmp.perm_read;
    fill_a_write <= cmp.perm_write;
  end

  // victim choice
  logic [7:0] fill_a_index_4k;
  logic [7:0] fill_a_index_2m;
  logic [WAYS-1:0] fill_a_present;
  logic [1:0] fill_a_replace;
  logic fill_a_large;
  logic [1:0] victim;
  logic [1:0] rotation;
  logic [WAYS-1:0] victim_way;
  logic [63:0] fill_a_tag;
  logic [63:0] fill_a_tag3;
  logic [63:0] fill_a_data;

  logic [WAYS-1:0] fill_pending;
  logic large_pending;
  logic same_4k_b;
  logic same_2m_b;
  logic same_4k_l1;
  logic same_2m_l1;

  assign fill_a_index_4k = fill_a_key.vpn[7:0];
  assign fill_a_index_2m = fill_a_key.vpn[16:9];

  // Count the ways of the two fills ahead as taken, because their valid bits are not set yet
  assign same_4k_b = fill_b_valid & (fill_b_index_4k == fill_a_index_4k);
  assign same_2m_b = fill_b_valid & (fill_b_index_2m == fill_a_index_2m);
  assign same_4k_l1 = l1_fill & (l1_index_4k == fill_a_index_4k);
  assign same_2m_l1 = l1_fill & (l1_index_2m == fill_a_index_2m);
  assign fill_pending[2:0] = ({3{same_4k_b}} & fill_b_way[2:0]) | ({3{same_4k_l1}} & l1_we[2:0]);
  assign fill_pending[3] = (same_2m_b & fill_b_way[3]) | (same_2m_l1 & l1_we[3]);
  assign large_pending = (same_2m_b & fill_b_way[3] & fill_b_2m) | (same_2m_l1 & l1_we[3] & l1_fill_2m);

  assign fill_a_present[0] = entry_valid[0][fill_a_index_4k] | fill_pending[0];
  assign fill_a_present[1] = entry_valid[1][fill_a_index_4k] | fill_pending[1];
  assign fill_a_present[2] = entry_valid[2][fill_a_index_4k] | fill_pending[2];
  assign fill_a_present[3] = entry_valid[3][fill_a_index_2m] | fill_pending[3];

  // Take the pointer that the fill one stage ahead has not written yet
  assign fill_a_replace = (fill_b_valid & fill_b_advance & (fill_b_index_4k == fill_a_index_4k)) ? fill_b_replace :
                          replace[fill_a_index_4k];
  assign fill_a_large = way3_large[fill_a_index_2m] | large_pending;

  // Take a free way first, else the set's round-robin pointer, but keep a 2 MB entry in way 3 for a 4 KB fill
  assign rotation = ((fill_a_replace == 2'd3) & fill_a_large) ? 2'd0 : fill_a_replace;

  always_comb begin
    if (fill_a_2m) begin
      victim = 2'd3;
    end else if (~fill_a_present[0]) begin
      victim = 2'd0;
    end else if (~fill_a_present[1]) begin
      victim = 2'd1;
    end else if (~fill_a_present[2]) begin
      victim = 2'd2;
    end else if (~fill_a_present[3]) begin
      victim = 2'd3;
    end else begin
      victim = rotation;
    end
  end

  assign victim_way = WAYS'(1) << victim;

  // Build the tag and data words
  always_comb begin
    fill_a_tag = '0;
    fill_a_tag[27:0] = fill_a_key.vpn[35:8];
    fill_a_tag[43:28] = fill_a_key.vmid;
    fill_a_tag[59:44] = fill_a_key.asid;
    fill_a_tag3 = fill_a_tag;
    fill_a_tag3[18:0] = fill_a_key.vpn[35:17];
    fill_a_tag3[27:19] = fill_a_2m ? 9'd0 : fill_a_key.vpn[8:0];
    fill_a_tag3[60] = fill_a_2m;
    fill_a_data = '0;
    fill_a_data[35:9] = fill_a_ppn[35:9];
    fill_a_data[8:0] = fill_a_2m ? 9'd0 : fill_a_ppn[8:0];
    fill_a_data[36] = fill_a_read;
    fill_a_data[37] = fill_a_write;
    fill_a_data[38] = fill_a_2m;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_b_valid <= 1'b0;
    end else begin
      fill_b_valid <= fill_a_valid;
    end
    fill_b_way <= victim_way;
    fill_b_2m <= fill_a_2m;
    fill_b_index_4k <= fill_a_index_4k;
    fill_b_index_2m <= fill_a_index_2m;
    fill_b_tag <= fill_a_tag;
    fill_b_tag3 <= fill_a_tag3;
    fill_b_advance <= ~fill_a_2m;
    fill_b_replace <= victim + 2'd1;
    fill_b_data <= fill_a_data;
  end

  // L1 request register, the only driver of the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_span <= 1'b0;
      l1_fill <= 1'b0;
      l1_sweep <= 1'b0;
      l1_tag_ce <= '0;
      l1_data_ce <= '0;
      l1_we <= '0;
    end else if (inv_state == INV_SWEEP) begin
      l1_span <= 1'b0;
      l1_fill <= 1'b0;
      l1_sweep <= 1'b1;
      l1_tag_ce <= '1;
      l1_data_ce <= '0;
      l1_we <= '0;
    end else if (fill_b_valid) begin
      l1_span <= 1'b0;
      l1_fill <= 1'b1;
      l1_sweep <= 1'b0;
      l1_tag_ce <= fill_b_way;
      l1_data_ce <= fill_b_way;
      l1_we <= fill_b_way;
    end else begin
      l1_span <= g_valid;
      l1_fill <= 1'b0;
      l1_sweep <= 1'b0;
      l1_tag_ce <= {WAYS{g_valid}};
      l1_data_ce <= {WAYS{g_valid}};
      l1_we <= '0;
    end
    if (inv_state == INV_SWEEP) begin
      l1_index_4k <= sweep_index;
      l1_index_2m <= sweep_index;
    end else if (fill_b_valid) begin
      l1_index_4k <= fill_b_index_4k;
      l1_index_2m <= fill_b_index_2m;
    end else begin
      l1_index_4k <= g_gva[19:12];
      l1_index_2m <= g_gva[28:21];
    end
    l1 <= g;
    l1_fill_2m <= fill_b_2m;
    l1_tag_wdata <= fill_b_tag;
    l1_tag3_wdata <= fill_b_tag3;
    l1_data_wdata <= fill_b_data;
  end

  // macros
  ptw_sram_256x64 u_tag0 (
    .clk(clk),
    .ce(l1_tag_ce[0]),
    .we(l1_we[0]),
    .addr(l1_index_4k),
    .wdata(l1_tag_wdata),
    .rdata(tag_rdata[0]),
    .mbist(mbist_req)
  );

  ptw_sram_256x64 u_tag1 (
    .clk(clk),
    .ce(l1_tag_ce[1]),
    .we(l1_we[1]),
    .addr(l1_index_4k),
    .wdata(l1_tag_wdata),
    .rdata(tag_rdata[1]),
    .mbist(mbist_req)
  );

  ptw_sram_256x64 u_tag2 (
    .clk(clk),
    .ce(l1_tag_ce[2]),
    .we(l1_we[2]),
    .addr(l1_index_4k),
    .wdata(l1_tag_wdata),
    .rdata(tag_rdata[2]),
    .mbist(mbist_req)
  );

  ptw_sram_256x64 u_tag3 (
    .clk(clk),
    .ce(l1_tag_ce[3]),
    .we(l1_we[3]),
    .addr(l1_index_2m),
    .wdata(l1_tag3_wdata),
    .rdata(tag_rdata[3]),
    .mbist(mbist_req)
  );

  ptw_sram_256x64 u_data0 (
    .clk(clk),
    .ce(l1_data_ce[0]),
    .we(l1_we[0]),
    .addr(l1_index_4k),
    .wdata(l1_data_wdata),
    .rdata(data_rdata[0]),
    .mbist(mbist_req)
  );

  ptw_sram_256x64 u_data1 (
    .clk(clk),
    .ce(l1_data_ce[1]),
    .we(l1_we[1]),
    .addr(l1_index_4k),
    .wdata(l1_data_wdata),
    .rdata(data_rdata[1]),
    .mbist(mbist_req)
  );

  ptw_sram_256x64 u_data2 (
    .clk(clk),
    .ce(l1_data_ce[2]),
    .we(l1_we[2]),
    .addr(l1_index_4k),
    .wdata(l1_data_wdata),
    .rdata(data_rdata[2]),
    .mbist(mbist_req)
  );

  ptw_sram_256x64 u_data3 (
    .clk(clk),
    .ce(l1_data_ce[3]),
    .we(l1_we[3]),
    .addr(l1_index_2m),
    .wdata(l1_data_wdata),
    .rdata(data_rdata[3]),
    .mbist(mbist_req)
  );

  assign mbist_rdata[3:0] = tag_rdata;
  assign mbist_rdata[7:4] = data_rdata;

  // L2, macros capture the index; read the valid flops beside them
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_span <= 1'b0;
      l2_sweep <= 1'b0;
    end else begin
      l2_span <= l1_span;
      l2_sweep <= l1_sweep;
    end
    l2 <= l1;
    l2_index <= l1_index_4k;
    l2_entry_valid[0] <= entry_valid[0][l1_index_4k];
    l2_entry_valid[1] <= entry_valid[1][l1_index_4k];
    l2_entry_valid[2] <= entry_valid[2][l1_index_4k];
    l2_entry_valid[3] <= entry_valid[3][l1_index_2m];
  end

  // L3 tag compare in the macro read cycle
  logic [WAYS-1:0] way_context;
  logic [WAYS-1:0] compare_hit;
  logic [WAYS-1:0] sweep_vmid;
  logic [WAYS-1:0] sweep_asid;
  logic [WAYS-1:0] sweep_page;
  logic [WAYS-1:0] sweep_match;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_context[w] = (tag_rdata[w][43:28] == l2.vmid) & (tag_rdata[w][59:44] == l2.asid);
    end
    for (int w = 0; w < WAYS - 1; w++) begin
      compare_hit[w] = l2_entry_valid[w] & way_context[w] & (tag_rdata[w][27:0] == l2.gva[47:20]) &
                       ~tag_rdata[w][60];
    end
    compare_hit[3] = l2_entry_valid[3] & way_context[3] & (tag_rdata[3][18:0] == l2.gva[47:29]) &
                     (tag_rdata[3][60] | (tag_rdata[3][27:19] == l2.gva[20:12]));
  end

  // Match the sweep against the command
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      sweep_vmid[w] = tag_rdata[w][43:28] == inv_cmd.vmid;
      sweep_asid[w] = tag_rdata[w][59:44] == inv_cmd.asid;
    end
    for (int w = 0; w < WAYS - 1; w++) begin
      sweep_page[w] = {tag_rdata[w][27:0], l2_index} == inv_cmd.vpn;
    end
    if (tag_rdata[3][60]) begin
      sweep_page[3] = {tag_rdata[3][18:0], l2_index} == inv_cmd.vpn[35:9];
    end else begin
      sweep_page[3] = {tag_rdata[3][18:0], l2_index, tag_rdata[3][27:19]} == inv_cmd.vpn;
    end
    for (int w = 0; w < WAYS; w++) begin
      case (inv_cmd.kind)
        INV_VMID: sweep_match[w] = sweep_vmid[w];
        INV_ASID: sweep_match[w] = sweep_vmid[w] & sweep_asid[w];
        INV_PAGE: sweep_match[w] = sweep_vmid[w] & sweep_asid[w] & sweep_page[w];
        default: sweep_match[w] = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_span <= 1'b0;
      l3_sweep <= 1'b0;
    end else begin
      l3_span <= l2_span;
      l3_sweep <= l2_sweep;
    end
    l3 <= l2;
    l3_index <= l2_index;
    l3_hit <= compare_hit;
    l3_data <= data_rdata;
    l3_clear <= sweep_match & {WAYS{l2_sweep}};
  end

  // L4 way select and the span's own checks
  logic [1:0] hit_way;
  logic [38:0] hit_data;
  logic any_hit;
  logic hit_2m;
  logic [PAGE_BITS-1:0] hit_ppn;
  logic direction_ok;
  logic good_hit;

  // Take the lowest matching way; a duplicate entry carries the same translation
  always_comb begin
    if (l3_hit[0]) begin
      hit_way = 2'd0;
    end else if (l3_hit[1]) begin
      hit_way = 2'd1;
    end else if (l3_hit[2]) begin
      hit_way = 2'd2;
    end else begin
      hit_way = 2'd3;
    end
  end

  assign hit_data = l3_data[hit_way][38:0];
  assign any_hit = |l3_hit;
  assign hit_2m = hit_data[38];
  assign hit_ppn = hit_2m ? {hit_data[35:9], l3.gva[20:12]} : hit_data[35:0];
  assign direction_ok = l3.write ? hit_data[37] : hit_data[36];
  assign good_hit = any_hit & direction_ok & (~l3.cut_2m | hit_2m);

  always_ff @(posedge clk) begin
    if (rst) begin
      q_write_valid <= 1'b0;
      miss_valid <= 1'b0;
      region_hit_valid <= 1'b0;
    end else begin
      q_write_valid <= l3_span;
      miss_valid <= l3_span & ~good_hit;
      region_hit_valid <= l3_span & any_hit & hit_2m & ~l3.cut_2m;
    end
    q_write_slot <= l3.slot;
    q_write_hit <= good_hit;
    q_write_data[63:0] <= {l3.length, l3.gva};
    q_write_data[127:64] <= {23'd0, l3.last, l3.cut_2m, l3.write, l3.stream, good_hit ? hit_ppn : 36'd0};
    miss_req.key.vmid <= l3.vmid;
    miss_req.key.asid <= l3.asid;
    miss_req.key.vpn <= l3.gva[47:12];
    miss_req.write <= l3.write;
    miss_req.cut_2m <= l3.cut_2m;
    miss_req.slot <= l3.slot;
    region_hit_vmid <= l3.vmid;
    region_hit_asid <= l3.asid;
    region_hit_page <= l3.gva[47:21];
  end

  // replacement pointers, moved on by 4 KB fills
  always_ff @(posedge clk) begin
    if (rst) begin
      replace <= '0;
    end else if (fill_b_valid & fill_b_advance) begin
      replace[fill_b_index_4k] <= fill_b_replace;
    end
  end

  // valid bits
  // A fill sets its bit at the edge at which the macro takes the write, so that a span that reads the
  // set one cycle later sees both, and one that read it earlier sees neither.
  always_ff @(posedge clk) begin
    if (rst | mbist_clear | clear_all) begin
      entry_valid <= '0;
    end else begin
      if (l1_fill) begin
        for (int w = 0; w < WAYS - 1; w++) begin
          if (l1_we[w]) begin
            entry_valid[w][l1_index_4k] <= 1'b1;
          end
        end
        if (l1_we[3]) begin
          entry_valid[3][l1_index_2m] <= 1'b1;
        end
      end
      if (l3_sweep) begin
        for (int w = 0; w < WAYS; w++) begin
          if (l3_clear[w]) begin
            entry_valid[w][l3_index] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      way3_large <= '0;
    end else if (l1_fill & l1_we[3]) begin
      way3_large[l1_index_2m] <= l1_fill_2m;
    end
  end

  // Invalidation controller
  assign pipeline_empty = ~g_valid & ~l1_span & ~l2_span & ~l3_span & ~q_write_valid & ~fill_a_valid &
                          ~fill_b_valid & ~l1_fill;
  assign sweep_empty = ~l1_sweep & ~l2_sweep & ~l3_sweep;
  assign clear_all = (inv_state == INV_DRAIN) & pipeline_empty & (inv_cmd.kind == INV_ALL);

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_state <= INV_IDLE;
      inv_active <= 1'b0;
      inv_start <= 1'b0;
      inv_req_done <= 1'b0;
      region_clear <= 1'b0;
      walk_done_seen <= 1'b0;
      sweep_index <= 8'd0;
    end else begin
      inv_start <= 1'b0;
      inv_req_done <= 1'b0;
      region_clear <= 1'b0;
      if (inv_active & walk_sweep_done) begin
        walk_done_seen <= 1'b1;
      end
      case (inv_state)
        INV_IDLE: begin
          if (inv_req_valid) begin
            inv_cmd <= inv_req;
            inv_start <= 1'b1;
            inv_active <= 1'b1;
            walk_done_seen <= 1'b0;
            inv_state <= INV_DRAIN;
          end
        end
        INV_DRAIN: begin
          if (pipeline_empty) begin
            region_clear <= 1'b1;
            sweep_index <= 8'd0;
            inv_state <= (inv_cmd.kind == INV_ALL) ? INV_FINISH : INV_SWEEP;
          end
        end
        INV_SWEEP: begin
          sweep_index <= sweep_index + 8'd1;
          if (sweep_index == 8'd255) begin
            inv_state <= INV_FINISH;
          end
        end
        default: begin
          if (sweep_empty & (walk_done_seen | walk_sweep_done)) begin
            inv_req_done <= 1'b1;
            inv_active <= 1'b0;
            inv_state <= INV_IDLE;
          end
        end
      endcase
    end
  end

  // Hit bound
  // Nothing stalls a span between G and Q: the span in G at one edge is the queue write four edges later,
  // and the queue macro takes it at the fifth.
  property hit_bound;
    @(posedge clk) disable iff (rst)
    $past(g_valid, 4) |-> (q_write_valid && (q_write_slot == $past(g_slot, 4)));
  endproperty

  assert property (hit_bound);

  // Fill and span never meet in L1
  assert property (@(posedge clk) disable iff (rst) !(g_valid && fill_b_valid));

endmodule
