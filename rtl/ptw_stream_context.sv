// Stream context

module ptw_stream_context (
  input  logic clk,
  input  logic rst,
  input  logic region_clear,

  input  logic push_valid,
  input  logic [240:0] push_descriptor,
  output logic has_space,
  output logic space_next,

  output logic probe_needed,
  output logic probe_next,
  output logic [47:0] probe_address,
  output logic [15:0] probe_vmid,
  output logic [15:0] probe_asid,
  input  logic probe_done,
  input  logic probe_match,

  output logic cut_valid,
  output logic [47:0] cut_address,
  output logic [47:0] cut_end,
  output logic cut_last_run,
  output logic cut_2m,
  output logic cut_end_in_4k,
  output logic cut_end_in_2m,
  output logic [15:0] cut_vmid,
  output logic [15:0] cut_asid,
  output logic cut_write,

  input  logic advance,
  input  logic advance_end,
  input  logic [47:0] advance_address,
  input  logic advance_end_in_4k
);

  // descriptor fields without the stream number
  typedef struct packed {
    logic [31:0] stride3;
    logic [31:0] stride2;
    logic [31:0] stride1;
    logic [15:0] count3;
    logic [15:0] count2;
    logic [15:0] count1;
    logic [15:0] count0;
    logic write;
    logic [15:0] asid;
    logic [15:0] vmid;
    logic [47:0] base;
  } descriptor_t;

  // fields that the generator still reads once it has started
  typedef struct packed {
    logic [31:0] stride3;
    logic [31:0] stride2;
    logic [31:0] stride1;
    logic [15:0] count2;
    logic [15:0] count1;
    logic [15:0] count0;
    logic write;
    logic [15:0] asid;
    logic [15:0] vmid;
  } active_t;

  // The active descriptor always sits in the first entry, so that no multiplexer stands before the adders
  active_t current;
  descriptor_t waiting;
  logic current_valid;
  logic waiting_valid;
  descriptor_t incoming;

  logic [47:0] run_address;
  logic [47:0] row_address;
  logic [47:0] plane_address;
  logic [15:0] remain1;
  logic [15:0] remain2;
  logic [15:0] remain3;
  logic run_match;
  logic run_match_valid;

  logic generator_last;
  logic load;
  logic pop;
  logic start;
  active_t incoming_active;
  active_t waiting_active;
  logic [47:0] stride1_wide;
  logic [47:0] stride2_wide;
  logic [47:0] stride3_wide;
  logic [47:0] next_run;
  logic [47:0] next_row;
  logic [47:0] next_plane;
  logic [47:0] run_end;
  logic first_in_4k;
  logic first_in_2m;
  logic match_now;

  assign incoming = push_descriptor;
  assign incoming_active = '{stride3: incoming.stride3, stride2: incoming.stride2, stride1: incoming.stride1,
                             count2: incoming.count2, count1: incoming.count1, count0: incoming.count0,
                             write: incoming.write, asid: incoming.asid, vmid: incoming.vmid};
  assign waiting_active = '{stride3: waiting.stride3, stride2: waiting.stride2, stride1: waiting.stride1,
                            count2: waiting.count2, count1: waiting.count1, count0: waiting.count0,
                            write: waiting.write, asid: waiting.asid, vmid: waiting.vmid};
  assign has_space = ~(current_valid & waiting_valid);

  // Room after this cycle's push and pop
  assign space_next = (2'(current_valid) + 2'(waiting_valid) + 2'(push_valid) - 2'(pop)) < 2'd2;

  // Sign-extend the strides
  assign stride1_wide = {{16{current.stride1[31]}}, current.stride1};
  assign stride2_wide = {{16{current.stride2[31]}}, current.stride2};
  assign stride3_wide = {{16{current.stride3[31]}}, current.stride3};

  // next run addresses, all three in parallel
  assign next_run = run_address + stride1_wide;
  assign next_row = row_address + stride2_wide;
  assign next_plane = plane_address + stride3_wide;
  assign run_end = run_address + {32'd0, current.count0};

  // Find whether the run ends in its first 4 KB and 2 MB page, from the short sums only
  assign first_in_4k = ({5'd0, run_address[11:0]} + {1'b0, current.count0}) < 17'h0_1000;
  assign first_in_2m = ({1'b0, run_address[20:0]} + {6'd0, current.count0}) < 22'h20_0000;

  assign generator_last = (remain1 == 16'd0) & (remain2 == 16'd0) & (remain3 == 16'd0);

  // Load the cutter when it is empty or its run ends with this span
  assign load = current_valid & (~cut_valid | (advance & advance_end));
  assign pop = load & generator_last;

  // Start the generator from the descriptor as it enters, so the first entry keeps no base address
  assign start = push_valid & ~current_valid;

  // descriptor buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else if (pop & waiting_valid) begin
      current <= waiting_active;
      waiting_valid <= push_valid;
      if (push_valid) begin
        waiting <= incoming;
      end
    end else if (pop) begin
      current_valid <= push_valid;
      if (push_valid) begin
        current <= incoming_active;
      end
    end else if (start) begin
      current_valid <= 1'b1;
      current <= incoming_active;
    end else if (push_valid) begin
      waiting_valid <= 1'b1;
      waiting <= incoming;
    end
  end

  // run generator
  always_ff @(posedge clk) begin
    if (pop & waiting_valid) begin
      run_address <= waiting.base;
      row_address <= waiting.base;
      plane_address <= waiting.base;
      remain1 <= waiting.count1;
      remain2 <= waiting.count2;
      remain3 <= waiting.count3;
    end else if (pop | start) begin
      run_address <= incoming.base;
      row_address <= incoming.base;
      plane_address <= incoming.base;
      remain1 <= incoming.count1;
      remain2 <= incoming.count2;
      remain3 <= incoming.count3;
    end else if (load) begin
      if (remain1 != 16'd0) begin
        remain1 <= remain1 - 16'd1;
        run_address <= next_run;
      end else if (remain2 != 16'd0) begin
        remain1 <= current.count1;
        remain2 <= remain2 - 16'd1;
        row_address <= next_row;
        run_address <= next_row;
      end else begin
        remain1 <= current.count1;
        remain2 <= current.count2;
        remain3 <= remain3 - 16'd1;
        plane_address <= next_plane;
        row_address <= next_plane;
        run_address <= next_plane;
      end
    end
  end

  // Region probe of the next run
  // The shared region probe looks at the run waiting in the generator, and its answer is kept until the
  // run moves into the cutter. A run that has not been probed is cut at 4 KB boundaries, which is always
  // correct.
  assign probe_needed = current_valid & ~run_match_valid;

  // Offer the stream to the probe while it has a descriptor, because each run it loads wants a probe soon
  assign probe_next = current_valid;
  assign probe_address = run_address;
  assign probe_vmid = current.vmid;
  assign probe_asid = current.asid;
  assign match_now = probe_done ? probe_match : (run_match_valid & run_match);

  always_ff @(posedge clk) begin
    if (rst | region_clear) begin
      run_match_valid <= 1'b0;
    end else if (load | start) begin
      run_match_valid <= 1'b0;
    end else if (probe_done) begin
      run_match_valid <= 1'b1;
    end
    if (probe_done) begin
      run_match <= probe_match;
    end
  end

  // cutter register
  // A 2 MB cut that does not reach the run end stops at a 2 MB boundary, and the next region is not
  // probed, so the rest of the run is cut at 4 KB boundaries.
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
      cut_2m <= 1'b0;
    end else if (advance & ~advance_end) begin
      cut_address <= advance_address;
      cut_2m <= 1'b0;
      cut_end_in_4k <= advance_end_in_4k;
    end else if (load) begin
      cut_valid <= 1'b1;
      cut_address <= run_address;
      cut_end <= run_end;
      cut_end_in_4k <= first_in_4k;
      cut_end_in_2m <= first_in_2m;
      cut_last_run <= generator_last;
      cut_2m <= match_now & ~region_clear;
      cut_vmid <= current.vmid;
      cut_asid <= current.asid;
      cut_write <= current.write;
    end else if (advance) begin
      cut_valid <= 1'b0;
    end else if (region_clear) begin
      cut_2m <= 1'b0;
    end
  end

endmodule
