// Walk cache with arbiter and sweep

module ptw_walk_cache
  import ptw_pkg::*;
#(
  parameter int WALKERS = 16,
  parameter int KIND = 0,
  parameter int MACRO_COUNT = (KIND == 2) ? 2 : 4
) (
  input  logic clk,
  input  logic rst,
  // walker requests
  input  logic [WALKERS-1:0] request,
  input  logic [WALKERS-1:0] request_fill,
  input  logic [WALKERS-1:0][1:0] request_level,
  input  walk_key_t [WALKERS-1:0] request_key,
  input  logic [WALKERS-1:0][PAGE_BITS-1:0] request_page,
  input  logic [WALKERS-1:0][PAGE_BITS-1:0] request_data,
  input  logic [WALKERS-1:0] request_large,
  input  logic [WALKERS-1:0] request_perm_read,
  input  logic [WALKERS-1:0] request_perm_write,
  output logic [WALKERS-1:0] grant,
  // first probe from the allocation stage
  input  logic first_valid,
  input  logic [WALKER_ID_BITS-1:0] first_walker,
  input  walk_key_t first_key,
  output logic first_ready,
  input  logic first_commit,
  // responses
  output logic [WALKERS-1:0] response,
  output logic response_hit,
  output logic [PAGE_BITS-1:0] response_data,
  output logic response_large,
  output logic response_read,
  output logic response_write,
  // invalidation sweep
  input  logic inv_start,
  input  inv_cmd_t inv_cmd,
  output logic sweep_done,
  // memory BIST
  input  mbist_req_t mbist,
  input  logic mbist_clear,
  output logic [MACRO_COUNT-1:0][63:0] mbist_rdata
);

  // Kinds: 0 guest paging-structure cache, 1 nested TLB, 2 host paging-structure cache
  localparam int WAYS = (KIND == 2) ? 1 : 2;
  localparam int INDEX_BITS = (KIND == 2) ? 7 : 8;
  localparam int SETS = 1 << INDEX_BITS;
  localparam int REQUESTERS = WALKERS + 1;

  // Tag word layout, the same VMID field in every kind:
  //   guest: vmid 63:48, asid 47:32, level 28:27, virtual page prefix 26:0
  //   nested: vmid 63:48, large 36, guest physical page 35:0 (bits 8:0 unused when large)
  //   host: vmid 63:48, level 28:27, guest physical page prefix 26:0
  // Data word: perm_write 37, perm_read 36, page 35:0.

  // Arbitration
  logic [REQUESTERS-1:0] requesters;
  logic [REQUESTERS-1:0] pointer;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] pick_masked;
  logic [REQUESTERS-1:0] pick_any;
  logic [REQUESTERS-1:0] pick;
  logic [WALKER_ID_BITS-1:0] pick_index;
  logic any_request;
  logic take_first;
  logic take_sweep;

  // Selected request
  logic select_fill;
  logic [1:0] select_level;
  walk_key_t select_key;
  logic [PAGE_BITS-1:0] select_page;
  logic [PAGE_BITS-1:0] select_data;
  logic select_large;
  logic select_perm_read;
  logic select_perm_write;
  logic [WALKER_ID_BITS-1:0] select_walker;
  logic [26:0] select_prefix;
  logic [63:0] select_tag;
  logic [63:0] select_word;
  logic [INDEX_BITS-1:0] select_index0;
  logic [INDEX_BITS-1:0] select_index1;

  // Stage 1: request beside the macros
  logic stage1_valid;
  logic stage1_fill;
  logic stage1_sweep;
  logic stage1_first;
  logic stage1_sweep_last;
  logic stage1_large;
  logic [WALKER_ID_BITS-1:0] stage1_walker;
  logic [INDEX_BITS-1:0] stage1_index0;
  logic [INDEX_BITS-1:0] stage1_index1;
  logic [63:0] stage1_tag;
  logic [63:0] stage1_word;
  logic [8:0] stage1_page_low;

  // Stage 2: macro read
  logic stage2_probe;
  logic stage2_sweep;
  logic stage2_sweep_last;
  logic stage2_fill;
  logic stage2_fill_way;
  logic [INDEX_BITS-1:0] stage2_fill_index;
  logic [WALKER_ID_BITS-1:0] stage2_walker;
  logic [INDEX_BITS-1:0] stage2_index0;
  logic [INDEX_BITS-1:0] stage2_index1;
  logic [63:0] stage2_tag;
  logic [8:0] stage2_page_low;

  // Valid bits and replacement
  logic [WAYS-1:0][SETS-1:0] valid;
  logic victim_toggle;
  logic fill_way;
  logic fill_valid0;
  logic fill_valid1;
  logic [WAYS-1:0] macro_enable;
  logic [WAYS-1:0] macro_write;
  logic [WAYS-1:0][INDEX_BITS-1:0] macro_index;
  logic [WAYS-1:0][63:0] tag_rdata;
  logic [WAYS-1:0][63:0] data_rdata;

  // Compare
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_vmid_match;
  logic hit_large;
  logic [PAGE_BITS-1:0] hit_page;
  logic hit_read;
  logic hit_write;

  // Sweep
  logic sweep_active;
  logic sweep_all;
  logic [VMID_BITS-1:0] sweep_vmid;
  logic [INDEX_BITS-1:0] sweep_set;
  logic sweep_issued;
  logic sweep_last;
  logic sweep_request;
  logic unused_command;

  // Round-robin pick over the walkers and the sweep
  // The pointer holds ones above the last winner.
  assign requesters = {sweep_request, request};
  assign masked = requesters & pointer;
  assign any_request = |requesters;

  always_comb begin
    pick_masked = '0;
    pick_any = '0;
    pick_index = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (masked[i]) begin
        pick_masked = '0;
        pick_masked[i] = 1'b1;
      end
      if (requesters[i]) begin
        pick_any = '0;
        pick_any[i] = 1'b1;
      end
    end
    pick = (|masked) ? pick_masked : pick_any;
    for (int i = 0; i < WALKERS; i++) begin
      if (pick[i]) begin
        pick_index = pick_index | WALKER_ID_BITS'(i);
      end
    end
  end

  // The first probe of a new walk goes first. It yields for one cycle after it blocked a requester,
  // so that merges at the head cannot hold the walkers off the port.
  assign take_first = first_valid;
  assign take_sweep = !take_first && pick[WALKERS];
  assign grant = take_first ? '0 : pick[WALKERS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '1;
      first_ready <= 1'b1;
    end else begin
      first_ready <= !(take_first && any_request);
      if (!take_first && any_request) begin
        for (int i = 0; i < REQUESTERS; i++) begin
          pointer[i] <= i > (pick[WALKERS] ? WALKERS : int'(pick_index));
        end
      end
    end
  end

  // Select the winning request
  always_comb begin
    select_fill = 1'b0;
    select_level = '0;
    select_key = '0;
    select_page = '0;
    select_data = '0;
    select_large = 1'b0;
    select_perm_read = 1'b0;
    select_perm_write = 1'b0;
    for (int i = 0; i < WALKERS; i++) begin
      if (pick[i]) begin
        select_fill = select_fill | request_fill[i];
        select_level = select_level | request_level[i];
        select_key = select_key | request_key[i];
        select_page = select_page | request_page[i];
        select_data = select_data | request_data[i];
        select_large = select_large | request_large[i];
        select_perm_read = select_perm_read | request_perm_read[i];
        select_perm_write = select_perm_write | request_perm_write[i];
      end
    end
    select_walker = pick_index;
    if (take_first) begin
      select_fill = 1'b0;
      select_level = 2'd1;
      select_key = first_key;
      select_walker = first_walker;
    end
  end

  // Form the tag, data word and set indexes
  always_comb begin
    select_prefix = '0;
    select_tag = '0;
    select_word = '0;
    select_index0 = '0;
    select_index1 = '0;
    select_word[PAGE_BITS-1:0] = select_data;
    select_word[36] = select_perm_read;
    select_word[37] = select_perm_write;
    select_tag[63:48] = select_key.vmid;
    if (KIND == 0) begin
      case (select_level)
        2'd3: select_prefix = 27'(select_key.vpn[35:27]);
        2'd2: select_prefix = 27'(select_key.vpn[35:18]);
        default: select_prefix = select_key.vpn[35:9];
      endcase
      select_tag[47:32] = select_key.asid;
      select_tag[28:27] = select_level;
      select_tag[26:0] = select_prefix;
      select_index0 = INDEX_BITS'(select_prefix) ^ INDEX_BITS'(select_key.vmid) ^ INDEX_BITS'(select_key.asid) ^ INDEX_BITS'(select_level);
      select_index1 = select_index0;
    end else if (KIND == 1) begin
      select_tag[36] = select_large && select_fill;
      select_tag[35:0] = select_page;
      select_index0 = INDEX_BITS'(select_page) ^ INDEX_BITS'(select_key.vmid);
      select_index1 = INDEX_BITS'(select_page[35:9]) ^ INDEX_BITS'(select_key.vmid);
    end else begin
      case (select_level)
        2'd3: select_prefix = 27'(select_page[35:27]);
        2'd2: select_prefix = 27'(select_page[35:18]);
        default: select_prefix = select_page[35:9];
      endcase
      select_tag[28:27] = select_level;
      select_tag[26:0] = select_prefix;
      select_index0 = INDEX_BITS'(select_prefix) ^ INDEX_BITS'(select_key.vmid) ^ INDEX_BITS'({select_level, 5'd0});
      select_index1 = select_index0;
    end
    if (take_sweep) begin
      select_index0 = sweep_set;
      select_index1 = sweep_set;
    end
  end

  // Stage 1 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_fill <= 1'b0;
      stage1_sweep <= 1'b0;
      stage1_first <= 1'b0;
      stage1_sweep_last <= 1'b0;
    end else begin
      stage1_valid <= take_first || any_request;
      stage1_fill <= !take_first && !take_sweep && select_fill && any_request;
      stage1_sweep <= take_sweep;
      stage1_first <= take_first;
      stage1_sweep_last <= take_sweep && sweep_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_walker <= select_walker;
    stage1_index0 <= select_index0;
    stage1_index1 <= select_index1;
    stage1_tag <= select_tag;
    stage1_word <= select_word;
    stage1_large <= select_large;
    stage1_page_low <= select_page[8:0];
  end

  // Choose the way of a fill
  // A 2 MB nested entry lives in way 1 only, whose sets are indexed by the 2 MB region.
  assign fill_valid0 = valid[0][stage1_index0];
  assign fill_valid1 = valid[WAYS-1][stage1_index1];

  always_comb begin
    if (WAYS == 1) begin
      fill_way = 1'b0;
    end else if (KIND == 1 && stage1_large) begin
      fill_way = 1'b1;
    end else if (!fill_valid0) begin
      fill_way = 1'b0;
    end else if (!fill_valid1) begin
      fill_way = 1'b1;
    end else begin
      fill_way = victim_toggle;
    end
  end

  // Macro access
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      macro_index[way] = (way == 0) ? stage1_index0 : stage1_index1;
      if (stage1_fill) begin
        macro_enable[way] = stage1_valid && (WAYS == 1 || fill_way == way[0]);
        macro_write[way] = macro_enable[way];
      end else begin
        macro_enable[way] = stage1_valid;
        macro_write[way] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_toggle <= 1'b0;
    end else if (stage1_valid && stage1_fill && fill_valid0 && fill_valid1) begin
      victim_toggle <= !victim_toggle;
    end
  end

  // Stage 2 registers
  // A first probe whose walk did not start is dropped here, on the commit from the allocation stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_probe <= 1'b0;
      stage2_sweep <= 1'b0;
      stage2_sweep_last <= 1'b0;
      stage2_fill <= 1'b0;
    end else begin
      stage2_probe <= stage1_valid && !stage1_fill && !stage1_sweep && (!stage1_first || first_commit);
      stage2_sweep <= stage1_valid && stage1_sweep;
      stage2_sweep_last <= stage1_sweep_last;
      stage2_fill <= stage1_valid && stage1_fill;
    end
  end

  always_ff @(posedge clk) begin
    stage2_fill_way <= fill_way;
    stage2_fill_index <= (fill_way == 1'b0) ? stage1_index0 : stage1_index1;
    stage2_walker <= stage1_walker;
    stage2_index0 <= stage1_index0;
    stage2_index1 <= stage1_index1;
    stage2_tag <= stage1_tag;
    stage2_page_low <= stage1_page_low;
  end

  // Compare the tags of every way
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_valid[way] = valid[way][(way == 0) ? stage2_index0 : stage2_index1];
      way_vmid_match[way] = tag_rdata[way][63:48] == sweep_vmid;
      if (KIND == 1 && way == 1 && tag_rdata[way][36]) begin
        way_hit[way] = way_valid[way] && tag_rdata[way][63:9] == {stage2_tag[63:37], 1'b1, stage2_tag[35:9]};
      end else begin
        way_hit[way] = way_valid[way] && tag_rdata[way] == stage2_tag;
      end
    end
  end

  // Select the hit data, way 0 first
  always_comb begin
    hit_large = 1'b0;
    hit_page = data_rdata[0][PAGE_BITS-1:0];
    hit_read = data_rdata[0][36];
    hit_write = data_rdata[0][37];
    if (WAYS == 2 && !way_hit[0]) begin
      hit_page = data_rdata[WAYS-1][PAGE_BITS-1:0];
      hit_read = data_rdata[WAYS-1][36];
      hit_write = data_rdata[WAYS-1][37];
      if (KIND == 1 && tag_rdata[WAYS-1][36]) begin
        hit_large = 1'b1;
        hit_page[8:0] = stage2_page_low;
      end
    end
  end

  // Response registers
  always_ff @(posedge clk) begin
    if (rst) begin
      response <= '0;
    end else begin
      for (int i = 0; i < WALKERS; i++) begin
        response[i] <= stage2_probe && stage2_walker == WALKER_ID_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_probe) begin
      response_hit <= |way_hit;
      response_data <= hit_page;
      response_large <= hit_large;
      response_read <= hit_read;
      response_write <= hit_write;
    end
  end

  // Valid bits
  // A fill sets its entry in the cycle after the macro write, so that the way choice and the valid-bit
  // decode fall into two cycles. The probe right behind it compares in the cycle after that, so it
  // sees the entry. The sweep clears matching entries after its tag read.
  always_ff @(posedge clk) begin
    if (rst || mbist_clear) begin
      valid <= '0;
    end else if (stage2_sweep && sweep_all) begin
      valid <= '0;
    end else begin
      if (stage2_fill) begin
        valid[stage2_fill_way][stage2_fill_index] <= 1'b1;
      end
      if (stage2_sweep) begin
        for (int way = 0; way < WAYS; way++) begin
          if (way_vmid_match[way]) begin
            valid[way][stage2_index0] <= 1'b0;
          end
        end
      end
    end
  end

  // Sweep
  // A sweep starts behind the requests that were granted before the command, so it clears their
  // entries too. An invalidation of all entries takes one sweep slot and clears every valid bit.
  assign sweep_request = sweep_active && !sweep_issued;
  assign sweep_last = sweep_all || sweep_set == INDEX_BITS'(SETS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_issued <= 1'b0;
      sweep_all <= 1'b0;
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= stage2_sweep_last;
      if (inv_start) begin
        sweep_active <= 1'b1;
        sweep_issued <= 1'b0;
        sweep_all <= inv_cmd.kind == INV_ALL;
        sweep_set <= '0;
      end else if (take_sweep) begin
        sweep_set <= sweep_set + INDEX_BITS'(1);
        if (sweep_last) begin
          sweep_issued <= 1'b1;
        end
      end else if (stage2_sweep_last) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inv_start) begin
      sweep_vmid <= inv_cmd.vmid;
    end
  end

  // Sweep every entry of the VMID for the ASID and page commands too
  assign unused_command = ^{inv_cmd.asid, inv_cmd.vpn};

  // Macros
  if (KIND == 2) begin : gen_direct
    ptw_sram_128x64 u_tag (
      .clk(clk),
      .ce(macro_enable[0]),
      .we(macro_write[0]),
      .addr(macro_index[0]),
      .wdata(stage1_tag),
      .rdata(tag_rdata[0]),
      .mbist(mbist)
    );

    ptw_sram_128x64 u_data (
      .clk(clk),
      .ce(macro_enable[0] && !stage1_sweep),
      .we(macro_write[0]),
      .addr(macro_index[0]),
      .wdata(stage1_word),
      .rdata(data_rdata[0]),
      .mbist(mbist)
    );

    assign mbist_rdata[0] = tag_rdata[0];
    assign mbist_rdata[1] = data_rdata[0];
  end else begin : gen_two_way
    ptw_sram_256x64 u_tag0 (
      .clk(clk),
      .ce(macro_enable[0]),
      .we(macro_write[0]),
      .addr(macro_index[0]),
      .wdata(stage1_tag),
      .rdata(tag_rdata[0]),
      .mbist(mbist)
    );

    ptw_sram_256x64 u_data0 (
      .clk(clk),
      .ce(macro_enable[0] && !stage1_sweep),
      .we(macro_write[0]),
      .addr(macro_index[0]),
      .wdata(stage1_word),
      .rdata(data_rdata[0]),
      .mbist(mbist)
    );

    ptw_sram_256x64 u_tag1 (
      .clk(clk),
      .ce(macro_enable[WAYS-1]),
      .we(macro_write[WAYS-1]),
      .addr(macro_index[WAYS-1]),
      .wdata(stage1_tag),
      .rdata(tag_rdata[WAYS-1]),
      .mbist(mbist)
    );

    ptw_sram_256x64 u_data1 (
      .clk(clk),
      .ce(macro_enable[WAYS-1] && !stage1_sweep),
      .we(macro_write[WAYS-1]),
      .addr(macro_index[WAYS-1]),
      .wdata(stage1_word),
      .rdata(data_rdata[WAYS-1]),
      .mbist(mbist)
    );

    assign mbist_rdata[0] = tag_rdata[0];
    assign mbist_rdata[1] = data_rdata[0];
    assign mbist_rdata[2] = tag_rdata[WAYS-1];
    assign mbist_rdata[MACRO_COUNT-1] = data_rdata[WAYS-1];
  end

endmodule
