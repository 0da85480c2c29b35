// Table memory on the AXI read port
module ptw_tb_axi_memory (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [47:0] axi_araddr,
  input  logic [4:0] axi_arid,
  input  logic [7:0] axi_arlen,
  input  logic [2:0] axi_arsize,
  input  logic [1:0] axi_arburst,
  input  logic [3:0] axi_arcache,
  input  logic [2:0] axi_arprot,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [511:0] axi_rdata,
  output logic [4:0] axi_rid,
  output logic [1:0] axi_rresp,
  output logic axi_rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import ptw_ref_model::*;
  import ptw_tb_report::*;

  typedef struct {
    logic [4:0] id;
    logic [47:0] address;
    logic [511:0] data;
    logic [1:0] resp;
    longint due;
  } response_t;

  // settings written by the tests
  int latency_min = 8;
  int latency_max = 8;
  bit reorder = 1'b0;
  int arready_percent = 100;
  int walkers = 32;
  bit checking = 1'b0;
  bit hold_lines [logic [41:0]];
  bit hold_all = 1'b0;

  // statistics
  longint reads = 0;
  longint error_reads = 0;
  int outstanding_count = 0;
  longint line_reads [logic [41:0]];
  int line_walker [logic [41:0]];

  response_t pending [$];
  bit outstanding [32];
  response_t current;
  bit current_valid = 1'b0;
  longint now = 0;
  logic previous_waiting = 1'b0;
  logic [47:0] previous_araddr = '0;
  logic [4:0] previous_arid = '0;
  logic sampled_r_taken = 1'b0;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b1;
    for (int i = 0; i < 32; i++) outstanding[i] = 1'b0;
  end

  function automatic void clear();
    pending.delete();
    current_valid = 1'b0;
    outstanding_count = 0;
    for (int i = 0; i < 32; i++) outstanding[i] = 1'b0;
  endfunction

  function automatic void release_line(logic [47:0] address);
    if (hold_lines.exists(address[47:6])) hold_lines.delete(address[47:6]);
  endfunction

  function automatic bit is_pending(logic [47:0] address);
    foreach (pending[i]) if (pending[i].address[47:6] == address[47:6]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void hold_line(logic [47:0] address);
    hold_lines[address[47:6]] = 1'b1;
  endfunction

  // Count the reads of one line from now on
  function automatic void watch_line(logic [47:0] address);
    line_reads[address[47:6]] = 0;
    line_walker[address[47:6]] = -1;
  endfunction

  // Check and accept one read address
  function automatic void accept_read();
    response_t entry;
    int latency;
    if (axi_arlen != 8'd0 || axi_arsize != 3'b110 || axi_arburst != 2'b01)
      report::fail($sformatf("AR burst fields len %0d size %0d burst %0d", axi_arlen, axi_arsize, axi_arburst));
    if (axi_arcache != 4'b0011 || axi_arprot != 3'b011)
      report::fail($sformatf("AR cache %b prot %b", axi_arcache, axi_arprot));
    if (axi_araddr[5:0] != 6'd0) report::fail($sformatf("AR address %h not 64-byte aligned", axi_araddr));
    if (int'(axi_arid) >= walkers)
      report::fail($sformatf("AR id %0d not below the walker count %0d", axi_arid, walkers));
    if (outstanding[axi_arid]) report::fail($sformatf("second read outstanding on walker %0d", axi_arid));
    if (!reference::is_table_line(axi_araddr))
      report::fail($sformatf("AR address %h lies in no table page", axi_araddr));
    latency = reference::random_range(latency_min, latency_max);
    entry.id = axi_arid;
    entry.address = {axi_araddr[47:6], 6'd0};
    for (int i = 0; i < 8; i++) entry.data[64 * i +: 64] = reference::read_now(entry.address + 48'(8 * i));
    entry.resp = 2'b00;
    if (reference::line_error(entry.address, reference::epoch)) begin
      entry.resp = reference::random_chance(50) ? 2'b10 : 2'b11;
      error_reads = error_reads + 1;
    end
    entry.due = now + longint'(latency);
    pending.push_back(entry);
    outstanding[axi_arid] = 1'b1;
    outstanding_count = outstanding_count + 1;
    reads = reads + 1;
    if (line_reads.exists(axi_araddr[47:6])) begin
      line_reads[axi_araddr[47:6]] = line_reads[axi_araddr[47:6]] + 1;
      line_walker[axi_araddr[47:6]] = int'(axi_arid);
    end
  endfunction

  // Pick the next response that is due
  function automatic bit pick_response(output response_t entry);
    int candidates [$];
    int pick;
    if (hold_all) return 1'b0;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].due <= now && !hold_lines.exists(pending[i].address[47:6])) begin
        candidates.push_back(i);
        if (!reorder) break;
      end
    end
    if (candidates.size() == 0) return 1'b0;
    pick = candidates[reorder ? reference::random_below(candidates.size()) : 0];
    entry = pending[pick];
    pending.delete(pick);
    return 1'b1;
  endfunction

  // sample before the edge
  always @(negedge clk) begin
    sampled_r_taken = axi_rvalid && axi_rready;
    if (checking && rst_n) begin
      if (previous_waiting && (!axi_arvalid || axi_araddr != previous_araddr || axi_arid != previous_arid))
        report::fail("AR valid or address changed before its handshake");
      if (axi_arvalid && axi_arready) accept_read();
      previous_waiting = axi_arvalid && !axi_arready;
      previous_araddr = axi_araddr;
      previous_arid = axi_arid;
    end else begin
      previous_waiting = 1'b0;
    end
  end

  // drive after the edge
  always @(posedge clk) begin
    now = now + 1;
    #0.05;
    if (!rst_n) begin
      clear();
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (current_valid && sampled_r_taken) begin
        outstanding[current.id] = 1'b0;
        outstanding_count = outstanding_count - 1;
        current_valid = 1'b0;
      end
      if (!current_valid) current_valid = pick_response(current);
      axi_rvalid <= current_valid;
      axi_rdata <= current_valid ? current.data : '0;
      axi_rid <= current_valid ? current.id : 5'd0;
      axi_rresp <= current_valid ? current.resp : 2'b00;
      axi_rlast <= 1'b1;
      axi_arready <= reference::random_chance(arready_percent);
    end
  end

endmodule
