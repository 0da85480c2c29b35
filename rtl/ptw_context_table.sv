// Context table

module ptw_context_table
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic ctx_write_valid,
  input  ctx_write_t ctx_write,
  input  logic [VMID_BITS-1:0] lookup_vmid,
  input  logic [ASID_BITS-1:0] lookup_asid,
  output logic [CONTEXTS-1:0] lookup_match,
  input  logic [CONTEXTS-1:0] read_match,
  output logic read_hit,
  output logic [PAGE_BITS-1:0] read_guest_root,
  output logic [PAGE_BITS-1:0] read_host_root
);

  logic [CONTEXTS-1:0] entry_valid;
  logic [CONTEXTS-1:0][VMID_BITS-1:0] entry_vmid;
  logic [CONTEXTS-1:0][ASID_BITS-1:0] entry_asid;
  logic [CONTEXTS-1:0][PAGE_BITS-1:0] entry_guest_root;
  logic [CONTEXTS-1:0][PAGE_BITS-1:0] entry_host_root;
  logic [CONTEXTS-1:0] pick;
  logic [CONTEXTS-1:0] read_valid;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (ctx_write_valid) begin
      entry_valid[ctx_write.index] <= ctx_write.valid;
    end
  end

  // Context fields behind one clock gate each
  // The fields need no reset, because every read is qualified by its valid bit.
  for (genvar i = 0; i < CONTEXTS; i++) begin : gen_entry
    logic entry_clock;

    ptw_clock_gate u_gate (
      .clk(clk),
      .enable(ctx_write_valid && ctx_write.index == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    logic [VMID_BITS-1:0] vmid;
    logic [ASID_BITS-1:0] asid;
    logic [PAGE_BITS-1:0] guest_root;
    logic [PAGE_BITS-1:0] host_root;

    always_ff @(posedge entry_clock) begin
      vmid <= ctx_write.vmid;
      asid <= ctx_write.asid;
      guest_root <= ctx_write.guest_root;
      host_root <= ctx_write.host_root;
    end

    assign entry_vmid[i] = vmid;
    assign entry_asid[i] = asid;
    assign entry_guest_root[i] = guest_root;
    assign entry_host_root[i] = host_root;
  end

  // Match every valid context
  // The match vector is registered by its user, and the roots are read from it a cycle later, so
  // that the compare and the priority pick fall into two cycles.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      lookup_match[i] = entry_valid[i] && entry_vmid[i] == lookup_vmid && entry_asid[i] == lookup_asid;
    end
  end

  // Pick the lowest matching index that is still valid
  assign read_valid = read_match & entry_valid;

  always_comb begin
    pick = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (read_valid[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
  end

  // Select the roots
  always_comb begin
    read_hit = |read_valid;
    read_guest_root = '0;
    read_host_root = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      read_guest_root = read_guest_root | ({PAGE_BITS{pick[i]}} & entry_guest_root[i]);
      read_host_root = read_host_root | ({PAGE_BITS{pick[i]}} & entry_host_root[i]);
    end
  end

endmodule
