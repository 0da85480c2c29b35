// 2 MB region table

module ptw_region_table
  import ptw_pkg::*;
#(
  parameter int REGIONS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic inv_active,

  input  logic hit_valid,
  input  logic [15:0] hit_vmid,
  input  logic [15:0] hit_asid,
  input  logic [26:0] hit_page,

  input  logic cmp_valid,
  input  completion_t cmp,

  input  logic probe_request,
  input  logic [15:0] probe_vmid,
  input  logic [15:0] probe_asid,
  input  logic [26:0] probe_page,
  output logic probe_valid,
  output logic probe_match
);

  localparam int POINTER_BITS = $clog2(REGIONS);

  logic [REGIONS-1:0] region_valid;
  logic [REGIONS-1:0][58:0] region_key;
  logic [POINTER_BITS-1:0] victim;

  logic walk_valid;
  logic write_request;
  logic [58:0] write_key;
  logic write_pending;
  logic [58:0] pending_key;
  logic [58:0] compare_key;
  logic [REGIONS-1:0] present;
  logic held;

  // Register the write, taking a walk result before a hit; a dropped hit comes back with the next hit
  assign walk_valid = cmp_valid & cmp.page_2m & ~cmp.stale & (cmp.fault == FAULT_NONE);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      write_request <= 1'b0;
    end else begin
      write_request <= (walk_valid | hit_valid) & ~inv_active;
    end
    if (walk_valid) begin
      write_key <= {cmp.key.vmid, cmp.key.asid, cmp.key.vpn[35:9]};
    end else begin
      write_key <= {hit_vmid, hit_asid, hit_page};
    end
  end

  // One compare serves the write, which skips a region already held, and in other cycles the probe
  assign compare_key = write_request ? write_key : {probe_vmid, probe_asid, probe_page};

  always_comb begin
    for (int i = 0; i < REGIONS; i++) begin
      present[i] = region_valid[i] & (region_key[i] == compare_key);
    end
  end

  // Count the write that waits for its entry as held, so that a second write of it is skipped
  assign held = (|present) | (write_pending & (pending_key == compare_key));

  assign probe_valid = probe_request & ~write_request;
  assign probe_match = held;

  // The write takes its entry one cycle after the compare, so that the compare drives one flop only
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_request & ~held & ~inv_active;
    end
    pending_key <= write_key;
  end

  // round-robin replacement
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      region_valid <= '0;
      victim <= '0;
    end else if (write_pending & ~inv_active) begin
      region_valid[victim] <= 1'b1;
      region_key[victim] <= pending_key;
      victim <= victim + POINTER_BITS'(1);
    end
  end

endmodule
