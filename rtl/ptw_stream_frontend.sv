// Stream front end

module ptw_stream_frontend
  import ptw_pkg::*;
#(
  parameter int STREAMS = 4,
  parameter int REGIONS = 16
) (
  input  logic clk,
  input  logic rst,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [255:0] desc_data,
  input  logic mbist_active,
  input  logic mbist_clear,

  input  logic issue_allow,
  input  logic slot_available,
  input  logic [SLOT_BITS-1:0] tail_slot,
  output logic issue,

  output logic g_valid,
  output logic [VA_BITS-1:0] g_gva,
  output logic [15:0] g_length,
  output logic [1:0] g_stream,
  output logic g_write,
  output logic g_cut_2m,
  output logic g_last,
  output logic [VMID_BITS-1:0] g_vmid,
  output logic [ASID_BITS-1:0] g_asid,
  output logic [SLOT_BITS-1:0] g_slot,

  input  logic region_hit_valid,
  input  logic [VMID_BITS-1:0] region_hit_vmid,
  input  logic [ASID_BITS-1:0] region_hit_asid,
  input  logic [26:0] region_hit_page,
  input  logic region_clear,
  input  logic inv_active,
  input  logic cmp_valid,
  input  completion_t cmp
);

  // input register
  logic input_valid;
  logic [242:0] input_entry;
  logic ready_register;
  logic ready_next;
  logic accept;
  logic drain;
  logic [1:0] input_stream;
  logic [1:0] desc_stream;
  logic [240:0] push_descriptor;

  logic [STREAMS-1:0] push;
  logic [STREAMS-1:0] has_space;
  logic [STREAMS-1:0] space_next;
  logic [STREAMS-1:0] cut_valid;
  logic [STREAMS-1:0][47:0] cut_address;
  logic [STREAMS-1:0][47:0] cut_end;
  logic [STREAMS-1:0] cut_last_run;
  logic [STREAMS-1:0][15:0] cut_vmid;
  logic [STREAMS-1:0][15:0] cut_asid;
  logic [STREAMS-1:0] cut_write;
  logic [STREAMS-1:0] cut_2m;
  logic [STREAMS-1:0] cut_end_in_4k;
  logic [STREAMS-1:0] cut_end_in_2m;
  logic [STREAMS-1:0] next_end_in_4k;
  logic [STREAMS-1:0] probe_needed;
  logic [STREAMS-1:0] probe_next;
  logic [STREAMS-1:0][47:0] probe_address;
  logic [STREAMS-1:0][15:0] probe_vmid;
  logic [STREAMS-1:0][15:0] probe_asid;
  logic [STREAMS-1:0] probe_done;
  logic [1:0] probe_turn;
  logic [1:0] probe_pick;
  logic [1:0] probe_choice;
  logic probe_valid;
  logic probe_match;
  logic region_reset;
  logic [STREAMS-1:0] reach_end;
  logic [STREAMS-1:0][15:0] cut_length;
  logic [STREAMS-1:0][47:0] next_address;
  logic [STREAMS-1:0] grant;
  logic [STREAMS-1:0] advance;
  logic [1:0] turn;
  logic [1:0] granted;

  assign accept = desc_valid & desc_ready;
  assign desc_ready = ready_register & ~rst;
  assign input_stream = input_entry[81:80];
  assign desc_stream = desc_data[81:80];
  assign drain = input_valid & has_space[input_stream];

  // Drop the stream number, which the context index already gives
  assign push_descriptor = {input_entry[242:82], input_entry[79:0]};

  // Take the next descriptor only when the one in the register is sure to move on in the next cycle
  always_comb begin
    if (accept) begin
      ready_next = space_next[desc_stream];
    end else if (input_valid & ~drain) begin
      ready_next = space_next[input_stream];
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      input_valid <= accept | (input_valid & ~drain);
      ready_register <= ready_next & ~mbist_active;
    end
    if (accept) begin
      input_entry <= {desc_data[255:96], desc_data[82:0]};
    end
  end

  // stream contexts and their cutters
  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    assign push[s] = drain & (input_stream == 2'(s));

    assign probe_done[s] = probe_valid & (probe_pick == 2'(s)) & probe_needed[s];

    ptw_stream_context u_context (
      .clk(clk),
      .rst(rst),
      .region_clear(region_reset),
      .push_valid(push[s]),
      .push_descriptor(push_descriptor),
      .has_space(has_space[s]),
      .space_next(space_next[s]),
      .probe_needed(probe_needed[s]),
      .probe_next(probe_next[s]),
      .probe_address(probe_address[s]),
      .probe_vmid(probe_vmid[s]),
      .probe_asid(probe_asid[s]),
      .probe_done(probe_done[s]),
      .probe_match(probe_match),
      .cut_valid(cut_valid[s]),
      .cut_address(cut_address[s]),
      .cut_end(cut_end[s]),
      .cut_last_run(cut_last_run[s]),
      .cut_2m(cut_2m[s]),
      .cut_end_in_4k(cut_end_in_4k[s]),
      .cut_end_in_2m(cut_end_in_2m[s]),
      .cut_vmid(cut_vmid[s]),
      .cut_asid(cut_asid[s]),
      .cut_write(cut_write[s]),
      .advance(advance[s]),
      .advance_end(reach_end[s]),
      .advance_address(next_address[s]),
      .advance_end_in_4k(next_end_in_4k[s])
    );

    ptw_span_cutter u_cutter (
      .address(cut_address[s]),
      .run_end(cut_end[s]),
      .cut_2m(cut_2m[s]),
      .end_in_4k(cut_end_in_4k[s]),
      .end_in_2m(cut_end_in_2m[s]),
      .reach_end(reach_end[s]),
      .length(cut_length[s]),
      .next_address(next_address[s]),
      .next_end_in_4k(next_end_in_4k[s])
    );
  end

  // Probe one waiting run a cycle, taking the streams in turn
  // The stream is picked a cycle ahead from the streams with a descriptor, so that the probe multiplexer
  // is steered by a flop.
  always_comb begin
    probe_choice = probe_turn;
    for (int k = STREAMS - 1; k >= 0; k--) begin
      if (probe_next[2'(probe_turn + 2'(k))]) begin
        probe_choice = 2'(probe_turn + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_turn <= 2'd0;
      probe_pick <= 2'd0;
    end else begin
      probe_pick <= probe_choice;
      if (|probe_next) begin
        probe_turn <= probe_choice + 2'd1;
      end
    end
  end

  assign region_reset = region_clear | mbist_clear;

  ptw_region_table #(
    .REGIONS(REGIONS)
  ) u_regions (
    .clk(clk),
    .rst(rst),
    .clear(region_reset),
    .inv_active(inv_active),
    .hit_valid(region_hit_valid),
    .hit_vmid(region_hit_vmid),
    .hit_asid(region_hit_asid),
    .hit_page(region_hit_page),
    .cmp_valid(cmp_valid),
    .cmp(cmp),
    .probe_request(probe_needed[probe_pick]),
    .probe_vmid(probe_vmid[probe_pick]),
    .probe_asid(probe_asid[probe_pick]),
    .probe_page(probe_address[probe_pick][47:21]),
    .probe_valid(probe_valid),
    .probe_match(probe_match)
  );

  // Serve the streams in turn, starting at the one after the last grant
  always_comb begin
    grant = '0;
    granted = turn;
    for (int k = STREAMS - 1; k >= 0; k--) begin
      if (cut_valid[2'(turn + 2'(k))]) begin
        grant = '0;
        grant[2'(turn + 2'(k))] = 1'b1;
        granted = 2'(turn + 2'(k));
      end
    end
  end

  assign issue = (|cut_valid) & issue_allow & slot_available & ~mbist_active;
  assign advance = grant & {STREAMS{issue}};

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
    end else if (issue) begin
      turn <= granted + 2'd1;
    end
  end

  // G register
  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= issue;
    end
    if (issue) begin
      g_gva <= cut_address[granted];
      g_length <= cut_length[granted];
      g_stream <= granted;
      g_write <= cut_write[granted];
      g_cut_2m <= cut_2m[granted];
      g_last <= reach_end[granted] & cut_last_run[granted];
      g_vmid <= cut_vmid[granted];
      g_asid <= cut_asid[granted];
      g_slot <= tail_slot;
    end
  end

  // A span never passes the end of its run
  assert property (@(posedge clk) disable iff (rst)
                   issue |-> {1'b0, cut_address[granted]} + 49'(cut_length[granted]) <= {1'b0, cut_end[granted]});

endmodule
