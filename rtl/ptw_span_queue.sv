// Span queue

module ptw_span_queue
  import ptw_pkg::*;
#(
  parameter int WALKERS = 16
) (
  input  logic clk,
  input  logic rst,

  input  logic issue,
  output logic [SLOT_BITS-1:0] tail_slot,
  output logic slot_available,

  input  logic q_write_valid,
  input  logic [SLOT_BITS-1:0] q_write_slot,
  input  logic q_write_hit,
  input  logic [127:0] q_write_data,

  input  logic alloc_valid,
  input  alloc_result_t alloc_result,
  input  logic cmp_valid,
  input  completion_t cmp,

  output logic [SLOT_BITS-1:0] queue_head,
  output logic [SLOT_BITS:0] queue_used,
  output logic queue_left,
  input  logic park_valid,
  input  logic [WALKER_ID_BITS-1:0] park_source,
  input  logic [WALKER_ID_BITS-1:0] park_target,

  output logic release_valid,
  output logic [WALKER_ID_BITS-1:0] release_walker,
  output logic retry_valid,
  output logic [WALKER_ID_BITS-1:0] retry_walker,
  output logic retry_piece,
  output logic [8:0] retry_page,
  input  logic inv_active,

  input  logic head_cmd_valid,
  input  logic head_cmd_abort,
  output logic head_cmd_done,
  output logic fault_valid,
  output fault_record_t fault_record,

  output logic span_valid,
  input  logic span_ready,
  output logic [127:0] span_data,

  input  mbist_req_t mbist_req,
  input  logic mbist_active,
  input  logic mbist_clear,
  output logic [1:0][63:0] mbist_rdata
);

  // result identifiers: the walkers, then the parked results
  localparam int PARKED = (32 - WALKERS > 16) ? 16 : 32 - WALKERS;

  // output credit: the output register and its skid entries
  localparam int SKID = 3;
  localparam int CAPACITY = SKID + 1;

  // head states
  typedef enum logic [1:0] {
    HEAD_RUN,
    HEAD_FAULT_READ,
    HEAD_FAULT,
    HEAD_SPLIT_READ
  } head_state_t;

  // per-slot state in flops
  typedef struct packed {
    logic ready;
    logic miss;
    logic known;
    logic [WALKER_ID_BITS-1:0] walker;
    logic write;
    logic cut_2m;
  } slot_state_t;

  slot_state_t slot [SLOTS];
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] head_next;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS:0] count;
  logic [SLOT_BITS:0] count_next;

  // result table
  logic [WALKERS-1:0] result_valid;
  logic [WALKERS-1:0] result_abort;
  logic [WALKERS-1:0][PAGE_BITS-1:0] result_ppn;
  logic [WALKERS-1:0] result_2m;
  logic [WALKERS-1:0] result_read;
  logic [WALKERS-1:0] result_write;
  logic [WALKERS-1:0][2:0] result_fault;

  // parked result table, identifiers WALKERS and up
  logic [PARKED-1:0] parked_valid;
  logic [PARKED-1:0][PAGE_BITS-1:0] parked_ppn;
  logic [PARKED-1:0] parked_2m;
  logic [PARKED-1:0] parked_read;
  logic [PARKED-1:0] parked_write;
  logic [PARKED-1:0] parked_abort;
  logic [PARKED-1:0][2:0] parked_fault;

  // head registers
  head_state_t head_state;
  slot_state_t head_slot;
  slot_state_t current_slot;
  slot_state_t following_slot;
  slot_state_t current_sample;
  slot_state_t following_sample;
  logic left;
  logic abort_head;
  logic retry_pending;
  logic [2:0] total;
  logic leave;
  logic advance;
  logic fault_found;
  logic split_found;
  logic port_leave;

  // split of the head span into 4 KB pieces, offsets in its 2 MB page
  logic splitting;
  logic later_piece;
  logic [20:0] piece_offset;
  logic [20:0] end_offset;
  logic [15:0] split_length;
  logic split_last;
  logic piece_final;
  logic [11:0] piece_length;
  logic piece_leave;
  logic next_piece;

  // piece walk and its result
  logic piece_walk;
  logic piece_walk_start;
  logic piece_complete;
  logic table_complete;
  logic piece_valid;
  logic [PAGE_BITS-1:0] piece_ppn;
  logic piece_read;
  logic piece_write;
  logic [2:0] piece_fault;

  // read and data stages
  logic read_valid;
  logic read_fault;
  logic read_split;
  logic read_piece;
  logic read_miss;
  logic read_aborted;
  logic [PAGE_BITS-1:0] read_ppn;
  logic [2:0] read_code;
  logic [SLOT_BITS-1:0] read_slot;
  logic [20:0] read_offset;
  logic [11:0] read_length;
  logic read_last;
  logic data_valid;
  logic data_fault;
  logic data_split;
  logic data_piece;
  logic data_miss;
  logic data_aborted;
  logic [PAGE_BITS-1:0] data_ppn;
  logic [2:0] data_code;
  logic [20:0] data_offset;
  logic [11:0] data_length;
  logic data_last;
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;

  // allocation at the tail
  assign tail_slot = tail;
  assign queue_head = head;
  assign queue_used = count;
  assign queue_left = left;
  assign count_next = count + (SLOT_BITS + 1)'(issue) - (SLOT_BITS + 1)'(advance);
  assign head_next = head + SLOT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      slot_available <= 1'b0;
    end else begin
      if (issue) begin
        tail <= tail + SLOT_BITS'(1);
      end
      if (advance) begin
        head <= head_next;
      end
      count <= count_next;
      slot_available <= count_next != (SLOT_BITS + 1)'(SLOTS);
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot[i] <= '0;
      end
    end else begin
      if (q_write_valid) begin
        slot[q_write_slot].ready <= q_write_hit;
        slot[q_write_slot].miss <= ~q_write_hit;
        slot[q_write_slot].write <= q_write_data[102];
        slot[q_write_slot].cut_2m <= q_write_data[103];
      end
      if (alloc_valid) begin
        slot[alloc_result.slot].known <= 1'b1;
        slot[alloc_result.slot].walker <= alloc_result.walker;
      end
      if (advance) begin
        slot[head].ready <= 1'b0;
        slot[head].miss <= 1'b0;
        slot[head].known <= 1'b0;
      end
    end
  end

  // Register the state of the head slot and of the slot behind it
  // Both are sampled every cycle and the leave decision picks one after the flops, so that the decision
  // does not steer the slot multiplexers in its own cycle.
  assign current_slot = slot[head];
  assign following_slot = slot[head_next];

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      current_sample <= '0;
      following_sample <= '0;
      left <= 1'b0;
    end else begin
      current_sample <= current_slot;
      following_sample <= following_slot;
      left <= advance;
    end
  end

  assign head_slot = left ? following_sample : current_sample;

  // result table entry of the head's walker
  logic head_result_valid;
  logic head_result_abort;
  logic [PAGE_BITS-1:0] head_result_ppn;
  logic head_result_2m;
  logic head_result_read;
  logic head_result_write;
  logic [2:0] head_result_fault;

  always_comb begin
    head_result_valid = 1'b0;
    head_result_abort = 1'b0;
    head_result_ppn = '0;
    head_result_2m = 1'b0;
    head_result_read = 1'b0;
    head_result_write = 1'b0;
    head_result_fault = FAULT_NONE;
    for (int i = 0; i < WALKERS; i++) begin
      if (head_slot.walker == WALKER_ID_BITS'(i)) begin
        head_result_valid = result_valid[i];
        head_result_abort = result_abort[i];
        head_result_ppn = result_ppn[i];
        head_result_2m = result_2m[i];
        head_result_read = result_read[i];
        head_result_write = result_write[i];
        head_result_fault = result_fault[i];
      end
    end
    for (int i = 0; i < PARKED; i++) begin
      if (head_slot.walker == WALKER_ID_BITS'(WALKERS + i)) begin
        head_result_valid = parked_valid[i];
        head_result_abort = parked_abort[i];
        head_result_fault = parked_fault[i];
        head_result_ppn = parked_ppn[i];
        head_result_2m = parked_2m[i];
        head_result_read = parked_read[i];
        head_result_write = parked_write[i];
      end
    end
  end

  // head checks of the walker's entry: walk fault, then cut, then direction
  // A span cut at 2 MB on a 4 KB page is split, and its pieces have no cut to check.
  logic table_split;
  logic [2:0] table_code;

  always_comb begin
    table_split = 1'b0;
    if (head_result_fault != FAULT_NONE) begin
      table_code = head_result_fault;
    end else if (head_slot.cut_2m & ~head_result_2m & ~splitting) begin
      table_code = FAULT_NONE;
      table_split = 1'b1;
    end else if (head_slot.write ? ~head_result_write : ~head_result_read) begin
      table_code = FAULT_PERMISSION;
    end else begin
      table_code = FAULT_NONE;
    end
  end

  // piece walk checks: walk fault, then direction
  logic [2:0] piece_code;

  always_comb begin
    if (piece_fault != FAULT_NONE) begin
      piece_code = piece_fault;
    end else if (head_slot.write ? ~piece_write : ~piece_read) begin
      piece_code = FAULT_PERMISSION;
    end else begin
      piece_code = FAULT_NONE;
    end
  end

  // Pick the result of the span or piece at the head
  // A whole span and the first piece take the walker's entry. A later piece takes its own walk's
  // result, which no other span shares, so it is never aborted with the walk. Both results are checked
  // before the pick, to keep the pick at the end of the leave decision.
  logic head_valid;
  logic head_abort;
  logic [2:0] head_code;
  logic resolved;
  logic abort_now;
  logic head_open;
  logic head_pass;

  assign head_valid = later_piece ? piece_valid : head_result_valid;
  assign head_abort = head_result_abort & ~later_piece;
  assign head_code = later_piece ? piece_code : table_code;
  assign resolved = head_slot.miss & head_slot.known & head_valid;
  assign abort_now = resolved & (head_abort | abort_head);
  assign head_open = (head_state == HEAD_RUN) & (total != 3'(CAPACITY)) & ~mbist_active;
  assign head_pass = head_slot.ready | (resolved & (((head_code == FAULT_NONE) & ~table_split) | abort_now));
  assign leave = head_open & head_pass;
  assign fault_found = (head_state == HEAD_RUN) & resolved & (head_code != FAULT_NONE) & ~abort_now;
  assign split_found = (head_state == HEAD_RUN) & resolved & table_split & ~abort_now;

  // Move the head on after a whole span or the last piece
  assign piece_final = piece_offset[20:12] == end_offset[20:12];
  assign piece_leave = leave & splitting;
  assign next_piece = piece_leave & ~piece_final;
  assign advance = head_open & (~splitting | piece_final) & head_pass;

  // Cut the piece at the end of its 4 KB page or of the span
  assign piece_length = piece_final ? end_offset[11:0] - piece_offset[11:0] : ~piece_offset[11:0];

  // Split state
  // The span's last byte is added up in the cycle after the slot's read, from flops, so that the
  // adder stays off the macro's read path.
  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      splitting <= 1'b0;
      later_piece <= 1'b0;
    end else begin
      if (data_valid & data_split) begin
        splitting <= 1'b1;
      end
      if (next_piece) begin
        later_piece <= 1'b1;
      end
      if (piece_leave & piece_final) begin
        splitting <= 1'b0;
        later_piece <= 1'b0;
      end
    end
    if (data_valid & data_split) begin
      piece_offset <= low_rdata[20:0];
      split_length <= low_rdata[63:48];
      split_last <= high_rdata[40];
    end else if (next_piece) begin
      piece_offset <= {piece_offset[20:12] + 9'd1, 12'd0};
    end
    if (head_state == HEAD_SPLIT_READ) begin
      end_offset <= piece_offset + 21'(split_length);
    end
  end

  // Count spans from the head decision to the port
  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      total <= 3'd0;
    end else begin
      total <= total + 3'(leave) - 3'(port_leave);
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      read_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_valid <= leave | fault_found | split_found;
      release_valid <= advance & head_slot.miss;
    end
    read_fault <= fault_found;
    read_split <= split_found;
    read_piece <= splitting;
    read_miss <= head_slot.miss;
    read_aborted <= abort_now;
    read_ppn <= later_piece ? piece_ppn : head_result_ppn;
    read_code <= head_code;
    read_slot <= head;
    read_offset <= piece_offset;
    read_length <= piece_length;
    read_last <= split_last & piece_final;
    release_walker <= head_slot.walker;
  end

  // queue macros, 1R1W
  ptw_regfile_128x64 u_low (
    .clk(clk),
    .read_enable(read_valid),
    .read_addr(read_slot),
    .rdata(low_rdata),
    .write_enable(q_write_valid),
    .write_addr(q_write_slot),
    .wdata(q_write_data[63:0]),
    .mbist(mbist_req)
  );

  ptw_regfile_128x64 u_high (
    .clk(clk),
    .read_enable(read_valid),
    .read_addr(read_slot),
    .rdata(high_rdata),
    .write_enable(q_write_valid),
    .write_addr(q_write_slot),
    .wdata(q_write_data[127:64]),
    .mbist(mbist_req)
  );

  assign mbist_rdata[0] = low_rdata;
  assign mbist_rdata[1] = high_rdata;

  // data stage
  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
    data_fault <= read_fault;
    data_split <= read_split;
    data_piece <= read_piece;
    data_miss <= read_miss;
    data_aborted <= read_aborted;
    data_ppn <= read_ppn;
    data_code <= read_code;
    data_offset <= read_offset;
    data_length <= read_length;
    data_last <= read_last;
  end

  // Build the span from the slot and the walk result
  // A piece takes its own address, length and last flag, and is cut at 4 KB.
  logic [VA_BITS-1:0] span_gva;
  logic [15:0] span_length;
  logic [PAGE_BITS-1:0] span_ppn;
  logic [127:0] span_word;

  assign span_gva = data_piece ? {low_rdata[47:21], data_offset} : low_rdata[47:0];
  assign span_length = data_piece ? 16'(data_length) : low_rdata[63:48];
  assign span_ppn = data_miss ? data_ppn : high_rdata[35:0];
  assign span_word[47:0] = data_aborted ? 48'd0 : {span_ppn, span_gva[11:0]};
  assign span_word[63:48] = span_length;
  assign span_word[65:64] = high_rdata[37:36];
  assign span_word[66] = high_rdata[38];
  assign span_word[67] = high_rdata[39] & ~data_piece;
  assign span_word[68] = data_aborted;
  assign span_word[69] = data_piece ? data_last : high_rdata[40];
  assign span_word[117:70] = span_gva;
  assign span_word[127:118] = 10'd0;

  ptw_span_output #(
    .DEPTH(SKID)
  ) u_output (
    .clk(clk),
    .rst(rst | mbist_clear),
    .hold(rst),
    .push_valid(data_valid & ~data_fault & ~data_split),
    .push_data(span_word),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .leave(port_leave)
  );

  // Fault, retry and abort of the head
  logic apply_retry;
  logic apply_abort;

  assign apply_retry = (head_state == HEAD_FAULT) & ~inv_active &
                       (retry_pending | (head_cmd_valid & ~head_cmd_abort));
  assign apply_abort = (head_state == HEAD_FAULT) & head_cmd_valid & head_cmd_abort;

  // Walk the next piece's page, or walk a later piece's page again on a retry
  // The walker keeps its key and its result-table entry, which its other spans still use.
  assign piece_walk_start = next_piece | (apply_retry & later_piece);
  assign retry_piece = later_piece;
  assign retry_page = piece_offset[20:12];

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      head_state <= HEAD_RUN;
      fault_valid <= 1'b0;
      abort_head <= 1'b0;
      retry_pending <= 1'b0;
      retry_valid <= 1'b0;
      head_cmd_done <= 1'b0;
    end else begin
      retry_valid <= 1'b0;
      head_cmd_done <= 1'b0;
      case (head_state)
        HEAD_RUN: begin
          if (leave) begin
            abort_head <= 1'b0;
          end
          if (next_piece) begin
            retry_valid <= 1'b1;
          end
          if (fault_found) begin
            head_state <= HEAD_FAULT_READ;
          end
          if (split_found) begin
            head_state <= HEAD_SPLIT_READ;
          end
          if (head_cmd_valid) begin
            head_cmd_done <= 1'b1;
          end
        end
        HEAD_SPLIT_READ: begin
          if (splitting) begin
            head_state <= HEAD_RUN;
          end
        end
        HEAD_FAULT_READ: begin
          if (data_valid & data_fault) begin
            fault_valid <= 1'b1;
            head_state <= HEAD_FAULT;
          end
        end
        default: begin
          if (apply_retry) begin
            retry_valid <= 1'b1;
            retry_pending <= 1'b0;
            fault_valid <= 1'b0;
            head_cmd_done <= 1'b1;
            head_state <= HEAD_RUN;
          end else if (apply_abort) begin
            abort_head <= 1'b1;
            fault_valid <= 1'b0;
            head_cmd_done <= 1'b1;
            head_state <= HEAD_RUN;
          end else if (head_cmd_valid) begin
            retry_pending <= 1'b1;
          end
        end
      endcase
    end
    retry_walker <= head_slot.walker;
    if (data_valid & data_fault) begin
      fault_record.code <= data_code;
      fault_record.write <= high_rdata[38];
      fault_record.stream <= high_rdata[37:36];
      fault_record.gva <= span_gva;
    end
  end

  // Piece result beside the result table
  assign piece_complete = cmp_valid & piece_walk & (cmp.walker == head_slot.walker);
  assign table_complete = cmp_valid & ~piece_complete;

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      piece_walk <= 1'b0;
      piece_valid <= 1'b0;
    end else begin
      if (piece_walk_start) begin
        piece_walk <= 1'b1;
        piece_valid <= 1'b0;
      end
      if (piece_complete) begin
        piece_walk <= 1'b0;
        piece_valid <= 1'b1;
      end
    end
    if (piece_complete) begin
      piece_ppn <= cmp.ppn;
      piece_read <= cmp.perm_read;
      piece_write <= cmp.perm_write;
      piece_fault <= cmp.fault;
    end
  end

  // result table
  // Only the first piece's walk is shared, so only its retry and its abort touch the entry.
  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      result_valid <= '0;
      result_abort <= '0;
    end else begin
      for (int i = 0; i < WALKERS; i++) begin
        if (alloc_valid & alloc_result.new_walk & (alloc_result.walker == WALKER_ID_BITS'(i))) begin
          result_valid[i] <= 1'b0;
          result_abort[i] <= 1'b0;
        end
        if (apply_retry & ~later_piece & (head_slot.walker == WALKER_ID_BITS'(i))) begin
          result_valid[i] <= 1'b0;
        end
        if (apply_abort & ~later_piece & (head_slot.walker == WALKER_ID_BITS'(i)) &
            (head_result_fault != FAULT_NONE)) begin
          result_abort[i] <= 1'b1;
        end
        if (table_complete & (cmp.walker == WALKER_ID_BITS'(i))) begin
          result_valid[i] <= 1'b1;
        end
      end
    end
    for (int i = 0; i < WALKERS; i++) begin
      if (table_complete & (cmp.walker == WALKER_ID_BITS'(i))) begin
        result_ppn[i] <= cmp.ppn;
        result_2m[i] <= cmp.page_2m;
        result_read[i] <= cmp.perm_read;
        result_write[i] <= cmp.perm_write;
        result_fault[i] <= cmp.fault;
      end
    end
  end

  // Copy a walker's result to a parked entry when the walker starts a new walk
  // The copy takes the entry before the walker's allocation clears it, in the same cycle.
  logic park_source_valid;
  logic [PAGE_BITS-1:0] park_ppn;
  logic park_2m;
  logic park_read;
  logic park_write;
  logic park_abort;
  logic [2:0] park_fault;

  always_comb begin
    park_source_valid = 1'b0;
    park_ppn = '0;
    park_2m = 1'b0;
    park_read = 1'b0;
    park_write = 1'b0;
    park_abort = 1'b0;
    park_fault = FAULT_NONE;
    for (int i = 0; i < WALKERS; i++) begin
      if (park_source == WALKER_ID_BITS'(i)) begin
        park_source_valid = result_valid[i];
        park_ppn = result_ppn[i];
        park_2m = result_2m[i];
        park_read = result_read[i];
        park_write = result_write[i];
        park_abort = result_abort[i];
        park_fault = result_fault[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | mbist_clear) begin
      parked_valid <= '0;
    end else begin
      for (int i = 0; i < PARKED; i++) begin
        if (park_valid & (park_target == WALKER_ID_BITS'(WALKERS + i))) begin
          parked_valid[i] <= park_source_valid;
        end
      end
    end
    for (int i = 0; i < PARKED; i++) begin
      if (park_valid & (park_target == WALKER_ID_BITS'(WALKERS + i))) begin
        parked_ppn[i] <= park_ppn;
        parked_2m[i] <= park_2m;
        parked_read[i] <= park_read;
        parked_write[i] <= park_write;
        parked_abort[i] <= park_abort;
        parked_fault[i] <= park_fault;
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) data_valid & data_split |->
                   22'(low_rdata[20:0]) + 22'(low_rdata[63:48]) < 22'h20_0000);
  assert property (@(posedge clk) disable iff (rst) piece_leave |->
                   13'(piece_offset[11:0]) + 13'(piece_length) < 13'h1000);
  assert property (@(posedge clk) disable iff (rst) piece_walk |-> splitting & later_piece);
  assert property (@(posedge clk) disable iff (rst) piece_complete |-> cmp.stale);
  assert property (@(posedge clk) disable iff (rst) park_valid |-> park_source_valid &
                   ((park_fault == FAULT_NONE) | park_abort));
  assert property (@(posedge clk) disable iff (rst) head_slot.miss & head_slot.known &
                   (head_slot.walker >= WALKER_ID_BITS'(WALKERS)) & ~head_abort |->
                   ~table_split & (head_code == FAULT_NONE));

endmodule
