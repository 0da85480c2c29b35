// Top-level testbench of datolite_ptw
module datolite_ptw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ptw_ref_model::*;
  import ptw_tb_report::*;
  import ptw_tb_operations::*;

  // Register offsets and codes

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ARG0 = 12'h010;
  localparam logic [11:0] REG_ARG1 = 12'h014;
  localparam logic [11:0] REG_ARG2 = 12'h018;
  localparam logic [11:0] REG_ARG3 = 12'h01C;
  localparam logic [11:0] REG_CMD = 12'h020;
  localparam logic [11:0] REG_FAULT_INFO = 12'h030;
  localparam logic [11:0] REG_FAULT_VA_LO = 12'h034;
  localparam logic [11:0] REG_FAULT_VA_HI = 12'h038;

  // Fields of ID
  localparam logic [15:0] ID_PART = 16'hD47A;
  localparam logic [3:0] ID_VERSION = 4'd1;
  localparam logic [3:0] METAL_REVISION = 4'd0;

  localparam logic [3:0] CMD_SET_CONTEXT = 4'd1;
  localparam logic [3:0] CMD_INV_ALL = 4'd2;
  localparam logic [3:0] CMD_INV_VMID = 4'd3;
  localparam logic [3:0] CMD_INV_ASID = 4'd4;
  localparam logic [3:0] CMD_INV_PAGE = 4'd5;
  localparam logic [3:0] CMD_RETRY = 4'd6;
  localparam logic [3:0] CMD_ABORT = 4'd7;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MBIST_EXTRA_CYCLES = 16;
  localparam logic [31:0] IDCODE = 32'h1D47A0B3;

  // Macros in the order of their MBIST status bits
  localparam string MBIST_MACROS [20] = '{
    "u_lookup.u_tag0", "u_lookup.u_tag1", "u_lookup.u_tag2", "u_lookup.u_tag3",
    "u_lookup.u_data0", "u_lookup.u_data1", "u_lookup.u_data2", "u_lookup.u_data3",
    "u_gpsc.gen_two_way.u_tag0", "u_gpsc.gen_two_way.u_data0", "u_gpsc.gen_two_way.u_tag1",
    "u_gpsc.gen_two_way.u_data1",
    "u_ntlb.gen_two_way.u_tag0", "u_ntlb.gen_two_way.u_data0", "u_ntlb.gen_two_way.u_tag1",
    "u_ntlb.gen_two_way.u_data1",
    "u_hpsc.gen_direct.u_tag", "u_hpsc.gen_direct.u_data",
    "u_queue.u_low", "u_queue.u_high"
  };

  localparam int POLICY_MANUAL = 0;
  localparam int POLICY_NONE = 1;
  localparam int POLICY_ABORT = 2;
  localparam int POLICY_CONTEXT = 3;

  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_COMMAND = 3;
  localparam int OP_WAIT_NOT_BUSY = 4;
  localparam int OP_SET_CONTEXT = 5;
  localparam int OP_INVALIDATE = 6;
  localparam int OP_RECORD = 7;
  localparam int OP_WAIT_FAULT = 8;
  localparam int OP_RESOLVE = 9;
  localparam int OP_WAIT_IDLE = 10;
  localparam int OP_SERVE = 11;
  localparam int OP_NO_FAULT = 12;
  localparam int OP_RESTORE = 13;
  localparam int OP_ACCEPTED = 14;
  localparam int OP_IDCODE = 15;
  localparam int OP_INSTRUCTION = 16;
  localparam int OP_MBIST = 17;
  localparam int OP_SHIFT_DR = 18;


  // Ports of the design

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid;
  logic desc_ready;
  logic [255:0] desc_data;
  logic span_valid;
  logic span_ready = 1'b0;
  logic [127:0] span_data;
  logic axi_arvalid;
  logic axi_arready;
  logic [47:0] axi_araddr;
  logic [4:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [511:0] axi_rdata;
  logic [4:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic fault_irq;
  logic tck = 1'b0;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  assign ahb_ready = ahb_readyout;

  datolite_ptw dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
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
    .axi_rlast(axi_rlast),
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
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench components

  ptw_tb_descriptor_driver u_descriptors (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready)
  );

  ptw_tb_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data)
  );

  ptw_tb_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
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

  ptw_tb_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp)
  );

  ptw_tb_tap_driver u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // Bench state

  string test = "workload";
  int seed = 1;
  real period_ns = 0.833;
  real clk_high_ns = 0.417;
  real clk_low_ns = 0.416;
  int walkers = 0;
  bit checking = 1'b0;
  int fault_policy = POLICY_NONE;
  int faults_seen = 0;
  int commands_issued = 0;
  int span_ready_percent = 100;
  bit span_stall = 1'b0;
  int core_up = 0;
  int core_down = 0;
  int core_reset_grace = 4;
  longint last_busy_output_cycle = 0;
  int irq_rises = 0;
  int irq_rises_at_fault = 0;
  logic previous_irq = 1'b0;
  bit contexts_ready = 1'b1;
  int live_spaces [$];
  int context_index [int];
  semaphore command_lock = new(1);
  descriptor_t mbist_descriptor;
  int lead_space = -1;
  logic [47:0] lead_base;

  // Clocks

  initial begin
    int period_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
      clk_high_ns = real'((period_ps + 1) / 2) / 1000.0;
      clk_low_ns = real'(period_ps - (period_ps + 1) / 2) / 1000.0;
    end
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.0;
      hclk = ~hclk;
    end
  end

  initial begin
    #1.1;
    forever begin
      #5.0;
      tck = ~tck;
    end
  end

  always @(posedge clk) cycle = cycle + 1;

  // Engine side ready

  always @(posedge clk) begin
    #0.05;
    span_ready <= rst_n && !span_stall && reference::random_chance(span_ready_percent);
  end

  // Core reset behaviour at the ports
  always @(negedge clk) begin
    if (!rst_n) begin
      core_down = core_down + 1;
      core_up = 0;
      if (core_down > core_reset_grace && (desc_ready !== 1'b0 || span_valid !== 1'b0 || axi_arvalid !== 1'b0 ||
                                           axi_rready !== 1'b0))
        report::fail($sformatf("core in reset with desc_ready %b span_valid %b arvalid %b rready %b", desc_ready,
                               span_valid,
                       axi_arvalid, axi_rready));
    end else begin
      core_up = core_up + 1;
      core_down = 0;
      if (checking && core_up > 16 && axi_rready !== 1'b1) report::fail("axi_rready low with the core out of reset");
    end
    if (desc_ready === 1'b1 || span_valid === 1'b1 || axi_arvalid === 1'b1) last_busy_output_cycle = cycle;
  end

  // Count rises of the fault interrupt
  always @(negedge hclk) begin
    if (checking && hresetn && fault_irq === 1'b1 && previous_irq !== 1'b1) irq_rises = irq_rises + 1;
    previous_irq = hresetn ? fault_irq : 1'b0;
  end

  // Waits

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic string show(record_t record);
    return $sformatf("code %0d write %b stream %0d gva %h pending %b", record.code, record.write, record.stream,
                     record.gva, record.pending);
  endfunction

  // Mark the reference state that later descriptors must see
  function automatic void sync_reference(int at_epoch);
    u_scoreboard.sync_epoch = at_epoch;
  endfunction

  task automatic push(descriptor_t d);
    u_descriptors.push(d);
  endtask

  // Register access

  task automatic do_read(logic [11:0] address, output longint value, input bit expect_error);
    logic [31:0] data;
    logic error;
    u_ahb.read(address, data, error);
    value = longint'(data);
    if (error != expect_error)
      report::fail($sformatf("AHB read %h response %s, expected %s", address, error ? "ERROR" : "OKAY",
                             expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic do_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic error;
    u_ahb.write(address, data, error);
    if (error != expect_error)
      report::fail($sformatf("AHB write %h = %h response %s, expected %s", address, data, error ? "ERROR" : "OKAY",
                             expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic do_wait_not_busy(int limit);
    logic [31:0] status;
    logic error;
    int polls;
    polls = 0;
    status = 32'd2;
    while (status[1]) begin
      u_ahb.read(REG_STATUS, status, error);
      polls = polls + 1;
      if (polls > limit) begin
        report::fail("cmd_busy never fell");
        break;
      end
    end
  endtask

  // Write the arguments and the command back to back, then wait for cmd_busy to fall
  task automatic do_command(logic [3:0] opcode, logic [31:0] arg0, logic [31:0] arg1, logic [31:0] arg2,
                            logic [31:0] arg3, bit expect_error, bit wait_done);
    int ids [6];
    logic [31:0] data;
    logic error;
    logic [31:0] status;
    command_lock.get();
    ids[0] = u_ahb.issue(1'b1, REG_ARG0, arg0);
    ids[1] = u_ahb.issue(1'b1, REG_ARG1, arg1);
    ids[2] = u_ahb.issue(1'b1, REG_ARG2, arg2);
    ids[3] = u_ahb.issue(1'b1, REG_ARG3, arg3);
    ids[4] = u_ahb.issue(1'b1, REG_CMD, {28'd0, opcode});
    ids[5] = u_ahb.issue(1'b0, REG_STATUS, 32'd0);
    for (int i = 0; i < 4; i++) begin
      u_ahb.wait_result(ids[i], data, error);
      if (error) report::fail($sformatf("argument write %0d of command %0d ended with ERROR", i, opcode));
    end
    u_ahb.wait_result(ids[4], data, error);
    if (error != expect_error)
      report::fail($sformatf("command %0d response %b, expected %b", opcode, error, expect_error));
    u_ahb.wait_result(ids[5], status, error);
    if (!error && !expect_error) begin
      commands_issued = commands_issued + 1;
      if (!status[1]) report::fail($sformatf("cmd_busy not set in the cycle after command %0d", opcode));
    end
    if (wait_done && status[1]) do_wait_not_busy(4000);
    command_lock.put();
  endtask

  task automatic do_set_context(int index, int space, bit valid);
    context_t entry;
    entry = reference::space_context(space);
    entry.valid = valid;
    reference::next_epoch();
    reference::set_context(index, entry);
    do_command(CMD_SET_CONTEXT, {entry.asid, entry.vmid}, entry.guest_root[31:0], entry.host_root[31:0],
               {19'd0, valid, 4'(index), entry.host_root[35:32], entry.guest_root[35:32]}, 1'b0, 1'b1);
    if (valid) context_index[space] = index;
  endtask

  task automatic do_invalidate(logic [3:0] opcode, logic [15:0] vmid, logic [15:0] asid, logic [35:0] vpn,
                               bit wait_done);
    int issued_epoch;
    longint start;
    issued_epoch = reference::epoch;
    start = cycle;
    do_command(opcode, {asid, vmid}, vpn[31:0], 32'd0, {28'd0, vpn[35:32]}, 1'b0, wait_done);
    if (wait_done) begin
      sync_reference(issued_epoch);
      u_scoreboard.note_invalidation(opcode == CMD_INV_ALL, vmid, issued_epoch);
      report::info($sformatf("invalidation %0d took %0d clk cycles", opcode, cycle - start));
    end
    reference::next_epoch();
  endtask

  // Faults

  task automatic do_read_record(output record_t record);
    logic [31:0] information;
    logic [31:0] again;
    logic [31:0] low;
    logic [31:0] high;
    int ids [4];
    logic error;
    ids[0] = u_ahb.issue(1'b0, REG_FAULT_INFO, 32'd0);
    ids[1] = u_ahb.issue(1'b0, REG_FAULT_VA_LO, 32'd0);
    ids[2] = u_ahb.issue(1'b0, REG_FAULT_VA_HI, 32'd0);
    ids[3] = u_ahb.issue(1'b0, REG_FAULT_INFO, 32'd0);
    u_ahb.wait_result(ids[0], information, error);
    u_ahb.wait_result(ids[1], low, error);
    u_ahb.wait_result(ids[2], high, error);
    u_ahb.wait_result(ids[3], again, error);
    record.code = information[2:0];
    record.write = information[3];
    record.stream = information[5:4];
    record.pending = information[8];
    record.gva = {high[15:0], low};
    if (again != information)
      report::fail($sformatf("FAULT_INFO changed from %h to %h while pending", information, again));
  endtask

  // Wait for fault_irq and check the record against the head span of its stream
  task automatic do_wait_fault(output record_t record, input int limit);
    logic [31:0] status;
    logic error;
    longint start;
    start = cycle;
    record = '{code: 3'd0, write: 1'b0, stream: 2'd0, gva: 48'd0, pending: 1'b0};
    while (fault_irq !== 1'b1) begin
      @(negedge hclk);
      if (cycle - start > limit) begin
        report::fail("no fault interrupt");
        return;
      end
    end
    do_read_record(record);
    u_ahb.read(REG_STATUS, status, error);
    if (!record.pending || !status[2])
      report::fail($sformatf("fault_irq high without a pending record: %s", show(record)));
    if (irq_rises == irq_rises_at_fault)
      report::fail($sformatf("fault presented without fault_irq falling after the last one: %s", show(record)));
    irq_rises_at_fault = irq_rises;
    void'(u_scoreboard.check_fault(record.code, record.write, record.stream, record.gva));
    faults_seen = faults_seen + 1;
    report::info($sformatf("fault %s", show(record)));
  endtask

  task automatic do_resolve(record_t record, bit abort);
    if (abort) u_scoreboard.expect_abort(record.stream, record.gva, record.code);
    else u_scoreboard.note_retry(record.stream, record.gva);
    do_command(abort ? CMD_ABORT : CMD_RETRY, 32'd0, 32'd0, 32'd0, 32'd0, 1'b0, 1'b1);
  endtask

  // Wait until every accepted descriptor has left as spans
  task automatic do_wait_idle(int limit, bit check_reads);
    longint start;
    start = cycle;
    while (!(u_descriptors.empty() && u_scoreboard.idle())) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report::fail($sformatf("spans still expected after %0d cycles: streams %0d %0d %0d %0d, last span %0d",
                               limit, u_scoreboard.stream_pending(0), u_scoreboard.stream_pending(1),
                               u_scoreboard.stream_pending(2), u_scoreboard.stream_pending(3),
                               u_scoreboard.last_span_cycle));
        return;
      end
    end
    repeat (8) @(negedge clk);
    if (check_reads && u_memory.outstanding_count != 0)
      report::fail($sformatf("%0d table reads outstanding with every span out", u_memory.outstanding_count));
  endtask

  // Serve every fault until all spans are out, by retry or by abort
  task automatic do_serve_until_idle(bit abort, output longint count, input int limit);
    record_t record;
    longint start;
    start = cycle;
    count = 0;
    while (!(u_descriptors.empty() && u_scoreboard.idle())) begin
      if (fault_irq === 1'b1) begin
        do_wait_fault(record, 30000);
        do_resolve(record, abort);
        count = count + 1;
      end else begin
        @(negedge hclk);
      end
      if (cycle - start > limit) begin
        report::fail("spans still expected while serving faults");
        break;
      end
    end
    do_wait_idle(limit, 1'b1);
  endtask

  // Check that no fault is pending and the record reads as zero
  task automatic do_expect_no_fault();
    record_t record;
    if (fault_irq !== 1'b0) report::fail("fault_irq high with no fault expected");
    do_read_record(record);
    if (record.code != 3'd0 || record.write || record.stream != 2'd0 || record.pending || record.gva != 48'd0)
      report::fail($sformatf("fault registers read %s with no fault pending", show(record)));
  endtask

  // Restore every live context after a core reset
  task automatic do_restore_contexts();
    logic [31:0] status;
    logic error;
    int polls;
    polls = 0;
    status = 32'd0;
    while (!status[0]) begin
      u_ahb.read(REG_STATUS, status, error);
      polls = polls + 1;
      if (polls > 2000) begin
        report::fail("core_ready never rose");
        break;
      end
    end
    foreach (live_spaces[i]) do_set_context(context_index[live_spaces[i]], live_spaces[i], 1'b1);
    sync_reference(reference::epoch);
    contexts_ready = 1'b1;
  endtask

  task automatic do_wait_accepted(longint count, int limit);
    longint start;
    start = cycle;
    while (u_descriptors.accepted < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report::fail("descriptor not accepted");
        return;
      end
    end
  endtask

  // Test access port

  task automatic do_tap_idcode(int when);
    logic [63:0] captured;
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] != IDCODE) report::fail($sformatf("IDCODE %h, check %0d", captured[31:0], when));
  endtask

  task automatic do_tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    u_tap.shift_ir(code, captured);
    if (captured != 4'b0101) report::fail($sformatf("Capture-IR value %b", captured));
  endtask

  // Run memory BIST over the TAP and check each macro's result
  task automatic do_mbist(logic [19:0] expected_fail, bit present_descriptor);
    logic [63:0] captured;
    longint start;
    longint previous_end;
    longint poll_start;
    bit previous_running;
    bit done;
    int polls;
    do_tap_instruction(IR_MBIST_CTRL);
    u_tap.shift_dr(1, 64'd1, captured);
    start = cycle;
    u_tap.shift_dr(1, 64'd0, captured);
    if (captured[0] != 1'b1) report::fail("MBIST_CTRL does not capture 1 while BIST runs");
    do_tap_instruction(IR_MBIST_STATUS);
    done = 1'b0;
    polls = 0;
    previous_running = 1'b0;
    previous_end = cycle;
    while (!done) begin
      poll_start = cycle;
      u_tap.shift_dr(42, 64'd0, captured);
      if (polls == 0 && captured[1]) report::fail("MBIST done bit not cleared by a new start");
      if (polls == 0 && captured[0] && present_descriptor) push(mbist_descriptor);
      if (captured[0] && previous_running && last_busy_output_cycle > previous_end &&
          last_busy_output_cycle + 60 < poll_start)
        report::fail($sformatf("desc_ready, span_valid or axi_arvalid high at cycle %0d while BIST runs",
                               last_busy_output_cycle));
      if (captured[0] && present_descriptor && u_descriptors.last_accept_cycle > start + 60 &&
          u_descriptors.last_accept_cycle + 60 < poll_start)
        report::fail("descriptor accepted while BIST runs");
      previous_running = captured[0];
      previous_end = cycle;
      done = captured[1];
      polls = polls + 1;
      if (polls > 100) begin
        report::fail("MBIST never finished");
        break;
      end
    end
    if (captured[0]) report::fail("MBIST running and done together");
    report::info($sformatf("MBIST finished after about %0d clk cycles: fail %h pass %h", cycle - start,
                           captured[21:2], captured[41:22]));
    if (captured[21:2] != expected_fail)
      report::fail($sformatf("MBIST fail bits %h, expected %h", captured[21:2], expected_fail));
    if (captured[41:22] != ~expected_fail)
      report::fail($sformatf("MBIST pass bits %h, expected %h", captured[41:22], ~expected_fail));
  endtask

  // Operation server

  // Run one operation, so that each heavy task is compiled here once and the call sites stay small
  task automatic run_operation(operation_t job);
    longint value;
    record_t record;
    value = 0;
    record = '{code: 3'd0, write: 1'b0, stream: 2'd0, gva: 48'd0, pending: 1'b0};
    case (job.op)
      OP_READ: do_read(12'(job.a[0]), value, 1'(job.a[1]));
      OP_WRITE: do_write(12'(job.a[0]), 32'(job.a[1]), 1'(job.a[2]));
      OP_COMMAND: do_command(4'(job.a[0]), 32'(job.a[1]), 32'(job.a[2]), 32'(job.a[3]), 32'(job.a[4]),
                             1'(job.a[5]), 1'(job.a[5] >> 1));
      OP_WAIT_NOT_BUSY: do_wait_not_busy(int'(job.a[0]));
      OP_SET_CONTEXT: do_set_context(int'(job.a[0]), int'(job.a[1]), 1'(job.a[2]));
      OP_INVALIDATE: do_invalidate(4'(job.a[0]), 16'(job.a[1]), 16'(job.a[2]), 36'(job.a[3]), 1'(job.a[4]));
      OP_RECORD: do_read_record(record);
      OP_WAIT_FAULT: do_wait_fault(record, int'(job.a[0]));
      OP_RESOLVE: begin
        record.code = 3'(job.a[0]);
        record.write = 1'(job.a[1]);
        record.stream = 2'(job.a[2]);
        record.gva = 48'(job.a[3]);
        do_resolve(record, 1'(job.a[4]));
      end
      OP_WAIT_IDLE: do_wait_idle(int'(job.a[0]), 1'(job.a[1]));
      OP_SERVE: do_serve_until_idle(1'(job.a[0]), value, int'(job.a[1]));
      OP_NO_FAULT: do_expect_no_fault();
      OP_RESTORE: do_restore_contexts();
      OP_ACCEPTED: do_wait_accepted(job.a[0], int'(job.a[1]));
      OP_IDCODE: do_tap_idcode(int'(job.a[0]));
      OP_INSTRUCTION: do_tap_instruction(4'(job.a[0]));
      OP_MBIST: do_mbist(20'(job.a[0]), 1'(job.a[1]));
      OP_SHIFT_DR: begin
        logic [63:0] captured;
        u_tap.shift_dr(int'(job.a[0]), 64'(job.a[1]), captured);
        value = longint'(captured);
      end
      default: report::fail($sformatf("unknown operation %0d", job.op));
    endcase
    channel::finish(job.id, value, record);
  endtask

  initial begin
    operation_t entry;
    forever begin
      if (channel::requests.size() == 0) @(channel::posted);
      while (channel::requests.size() > 0) begin
        entry = channel::requests.pop_front();
        fork
          automatic operation_t job = entry;
          run_operation(job);
        join_none
      end
    end
  end

  // Operations as seen by the tests

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    longint value;
    record_t record;
    channel::call(OP_WRITE, longint'(address), longint'(data), longint'(expect_error), 0, 0, 0, value, record);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    longint value;
    record_t record;
    channel::call(OP_READ, longint'(address), longint'(expect_error), 0, 0, 0, 0, value, record);
    data = 32'(value);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Check every field of ID, the walker count against the count read after the first reset
  function automatic void check_id(logic [31:0] data, string when);
    if (data[31:16] !== ID_PART)
      report::fail($sformatf("ID part number (31:16) %h %s, expected %h", data[31:16], when, ID_PART));
    if (data[15:12] !== ID_VERSION)
      report::fail($sformatf("ID version (15:12) %h %s, expected %h", data[15:12], when, ID_VERSION));
    if (data[11:8] !== METAL_REVISION)
      report::fail($sformatf("ID metal revision (11:8) %h %s, expected %h", data[11:8], when, METAL_REVISION));
    if (data[7:0] !== 8'(walkers))
      report::fail($sformatf("ID walker count (7:0) %h %s, expected %h", data[7:0], when, 8'(walkers)));
  endfunction

  task automatic command(logic [3:0] opcode, logic [31:0] arg0, logic [31:0] arg1, logic [31:0] arg2,
                         logic [31:0] arg3, bit expect_error = 1'b0, bit wait_done = 1'b1);
    longint value;
    record_t record;
    channel::call(OP_COMMAND, longint'(opcode), longint'(arg0), longint'(arg1), longint'(arg2), longint'(arg3),
         longint'({wait_done, expect_error}), value, record);
  endtask

  task automatic wait_not_busy(int limit = 4000);
    longint value;
    record_t record;
    channel::call(OP_WAIT_NOT_BUSY, longint'(limit), 0, 0, 0, 0, 0, value, record);
  endtask

  task automatic set_context(int index, int space, bit valid = 1'b1);
    longint value;
    record_t record;
    channel::call(OP_SET_CONTEXT, longint'(index), longint'(space), longint'(valid), 0, 0, 0, value, record);
  endtask

  task automatic invalidate(logic [3:0] opcode, logic [15:0] vmid = 16'd0, logic [15:0] asid = 16'd0,
                            logic [35:0] vpn = 36'd0, bit wait_done = 1'b1);
    longint value;
    record_t record;
    channel::call(OP_INVALIDATE, longint'(opcode), longint'(vmid), longint'(asid), longint'(vpn), longint'(wait_done),
                  0,
         value, record);
  endtask

  task automatic invalidate_space_page(logic [3:0] opcode, int space, logic [35:0] vpn = 36'd0);
    invalidate(opcode, reference::machines[reference::spaces[space].machine].vmid, reference::spaces[space].asid,
               vpn);
  endtask

  task automatic read_record(output record_t record);
    longint value;
    channel::call(OP_RECORD, 0, 0, 0, 0, 0, 0, value, record);
  endtask

  task automatic wait_fault(output record_t record, input int limit = 30000);
    longint value;
    channel::call(OP_WAIT_FAULT, longint'(limit), 0, 0, 0, 0, 0, value, record);
  endtask

  task automatic expect_fault(logic [2:0] code, logic [1:0] stream, logic [47:0] gva, output record_t record,
                             input int limit = 30000);
    wait_fault(record, limit);
    if (record.code != code || record.stream != stream || record.gva != gva)
      report::fail($sformatf("fault record %s, expected code %0d stream %0d gva %h", show(record), code, stream,
                             gva));
  endtask

  task automatic resolve(record_t record, bit abort);
    longint value;
    record_t result;
    channel::call(OP_RESOLVE, longint'(record.code), longint'(record.write), longint'(record.stream),
                  longint'(record.gva),
         longint'(abort), 0, value, result);
  endtask

  task automatic serve_until_idle(bit abort, output int count, input int limit = 60000);
    longint value;
    record_t record;
    channel::call(OP_SERVE, longint'(abort), longint'(limit), 0, 0, 0, 0, value, record);
    count = int'(value);
  endtask

  task automatic expect_no_fault();
    longint value;
    record_t record;
    channel::call(OP_NO_FAULT, 0, 0, 0, 0, 0, 0, value, record);
  endtask

  task automatic restore_contexts();
    longint value;
    record_t record;
    channel::call(OP_RESTORE, 0, 0, 0, 0, 0, 0, value, record);
  endtask

  task automatic wait_idle(int limit = 60000, bit check_reads = 1'b1);
    longint value;
    record_t record;
    channel::call(OP_WAIT_IDLE, longint'(limit), longint'(check_reads), 0, 0, 0, 0, value, record);
  endtask

  task automatic wait_accepted(longint count, int limit = 20000);
    longint value;
    record_t record;
    channel::call(OP_ACCEPTED, count, longint'(limit), 0, 0, 0, 0, value, record);
  endtask

  task automatic tap_check_idcode(int when);
    longint value;
    record_t record;
    channel::call(OP_IDCODE, longint'(when), 0, 0, 0, 0, 0, value, record);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    longint value;
    record_t record;
    channel::call(OP_INSTRUCTION, longint'(code), 0, 0, 0, 0, 0, value, record);
  endtask

  task automatic shift_dr(int width, logic [63:0] data, output logic [63:0] captured);
    longint value;
    record_t record;
    channel::call(OP_SHIFT_DR, longint'(width), longint'(data), 0, 0, 0, 0, value, record);
    captured = 64'(value);
  endtask

  // Start BIST and wait until a status scan shows it running
  task automatic mbist_start();
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    shift_dr(1, 64'd1, captured);
    tap_instruction(IR_MBIST_STATUS);
    shift_dr(42, 64'd0, captured);
    if (captured[1:0] != 2'b01) report::fail($sformatf("MBIST status %h right after the start", captured[41:0]));
  endtask

  task automatic mbist_run(logic [19:0] expected_fail, bit present_descriptor, descriptor_t d);
    longint value;
    record_t record;
    mbist_descriptor = d;
    channel::call(OP_MBIST, longint'(expected_fail), longint'(present_descriptor), 0, 0, 0, 0, value, record);
  endtask

  // Serve faults in the background by the current policy
  initial begin
    record_t record;
    forever begin
      @(negedge hclk);
      if (checking && hresetn && rst_n && fault_irq === 1'b1 && fault_policy != POLICY_MANUAL) begin
        read_record(record);
        if (record.pending && fault_policy != POLICY_MANUAL) begin
          void'(u_scoreboard.check_fault(record.code, record.write, record.stream, record.gva));
          if (irq_rises == irq_rises_at_fault)
            report::fail($sformatf("fault presented without fault_irq falling after the last one: %s", show(record)));
          irq_rises_at_fault = irq_rises;
          faults_seen = faults_seen + 1;
          if (fault_policy == POLICY_NONE) report::fail($sformatf("unexpected fault %s", show(record)));
          else report::info($sformatf("fault served %s", show(record)));
          if (fault_policy == POLICY_CONTEXT && record.code == FAULT_NO_CONTEXT) begin
            while (!contexts_ready) @(negedge hclk);
            resolve(record, 1'b0);
          end else begin
            resolve(record, 1'b1);
          end
        end
      end
    end
  end

  // Table layouts

  // Map consecutive or strided 4 KB pages
  function automatic void map_pages(int space, logic [35:0] first, int count, int step = 1,
                                    logic [1:0] perm = 2'b11);
    for (int i = 0; i < count; i++) void'(reference::map_page(space, first + 36'(i * step), perm));
  endfunction

  // Start the next guest physical pages of a machine on a 2 MB boundary
  function automatic void align_guest_data(int machine);
    reference::machines[machine].next_guest_data = (reference::machines[machine].next_guest_data + 36'd511) & ~36'd511;
  endfunction

  function automatic int new_space(logic [15:0] vmid, logic [15:0] asid);
    int machine;
    machine = -1;
    foreach (reference::machines[i]) if (reference::machines[i].vmid == vmid) machine = i;
    if (machine < 0) machine = reference::add_machine(vmid);
    return reference::add_space(machine, asid);
  endfunction

  task automatic activate(int space, int index);
    set_context(index, space);
    live_spaces.push_back(space);
  endtask

  function automatic logic [15:0] vmid_of(int space);
    return reference::machines[reference::spaces[space].machine].vmid;
  endfunction

  function automatic logic [15:0] asid_of(int space);
    return reference::spaces[space].asid;
  endfunction

  // One row of bytes in one page
  function automatic descriptor_t row(int space, logic [1:0] stream, logic write, logic [35:0] page,
                                     int offset = 0, int bytes = 64);
    return reference::make_descriptor({page, 12'(offset)}, space, stream, write, bytes, 1, 0);
  endfunction

  // One run on stream 2 that ends a page and starts the next
  function automatic descriptor_t make_descriptor_pair(int space, logic [35:0] page);
    return reference::make_descriptor({page, 12'hF80}, space, 2'd2, 1'b0, 256, 1, 0);
  endfunction

  // Random descriptor inside a window of mapped bytes
  function automatic descriptor_t random_descriptor(int space, logic [1:0] stream, logic write,
                                                    logic [47:0] window, longint window_bytes, int max_bytes);
    descriptor_t d;
    longint low;
    longint high;
    longint bytes;
    longint strides [3];
    int counts [3];
    longint base;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bytes = 1 + reference::random_below(max_bytes);
      for (int k = 0; k < 3; k++) begin
        counts[k] = reference::random_chance(50) ? 1 : 1 + reference::random_below(k == 0 ? 6 : 3);
        strides[k] = longint'(reference::random_range(-3, 6)) *
                     (reference::random_chance(50) ? 64'd4096 : longint'(reference::random_range(1, 700)));
        if (reference::random_chance(20)) strides[k] = longint'(reference::random_range(-9000, 9000));
      end
      low = 0;
      high = 0;
      for (int k = 0; k < 3; k++) begin
        if (strides[k] < 0) low = low + strides[k] * (counts[k] - 1);
        else high = high + strides[k] * (counts[k] - 1);
      end
      if (high - low + bytes > window_bytes) continue;
      if (bytes * counts[0] * counts[1] * counts[2] > 65536) continue;
      base = -low + longint'(reference::random_below(int'(window_bytes - (high - low + bytes)) + 1));

      // Start some runs just below a 2 MB boundary inside a larger window
      if (window_bytes > 64'h20_0000 && bytes > 1 && reference::random_chance(40)) begin
        longint near;
        near = 64'h20_0000 - 1 - longint'(reference::random_below(int'(bytes - 1)));
        if (near + low >= 0 && near + high + bytes <= window_bytes) base = near;
      end
      d = reference::make_descriptor(window + 48'(base), space, stream, write, int'(bytes), counts[0], strides[0],
                                     counts[1],
                          strides[1], counts[2], strides[2]);
      return d;
    end
    return reference::make_descriptor(window, space, stream, write, 64, 1, 0);
  endfunction

  // Test: sustained hits

  task automatic test_hits();
    int space;
    logic [47:0] base;
    descriptor_t d;
    longint reads_before;
    longint first;
    longint last;
    int skip;
    real figure;
    space = new_space(16'h0011, 16'h0101);
    base = 48'h0000_4000_0000;
    report::info("mapping 256 pages at a stride of 2 MB + 4 KB");
    for (int i = 0; i < 256; i++) void'(reference::map_page(space, base[47:12] + 36'(i * 513)));
    activate(space, 0);
    sync_reference(reference::epoch);
    report::info("warming the translation cache");
    for (int pass = 0; pass < 2; pass++) begin
      push(reference::make_descriptor(base, space, 2'(pass), 1'b0, 4096, 256, 64'h20_1000));
      wait_idle();
    end
    report::info("measuring 4096 spans that all hit");
    reads_before = u_memory.reads;
    u_scoreboard.span_cycles.delete();
    u_scoreboard.record_cycles = 1'b1;
    for (int i = 0; i < 16; i++) begin
      d = reference::make_descriptor(base + 48'(64 * i), space, 2'(i % 4), 1'(i % 2), 4096 - 64 * i, 256, 64'h20_1000);
      push(d);
    end
    wait_idle();
    u_scoreboard.record_cycles = 1'b0;
    if (u_memory.reads != reads_before)
      report::fail($sformatf("%0d table reads in the hit stream", u_memory.reads - reads_before));
    skip = 16;
    if (u_scoreboard.span_cycles.size() < 1000) begin
      report::fail($sformatf("only %0d spans measured", u_scoreboard.span_cycles.size()));
    end else begin
      first = u_scoreboard.span_cycles[skip];
      last = u_scoreboard.span_cycles[u_scoreboard.span_cycles.size() - 1];
      figure = real'(last - first) / real'(u_scoreboard.span_cycles.size() - 1 - skip);
      report::info($sformatf("%0d spans from cycle %0d to %0d", u_scoreboard.span_cycles.size() - skip, first, last));
      $display("FIGURE hit_cycles_per_span %0.4f", figure);
      if (figure > 1.01) report::fail("hits leave slower than one span a cycle");
    end
    check_stream_buffer(space, base);
    check_host_root_bits();
  endtask

  // Walk under a host root whose page number has its middle and high bits set
  task automatic check_host_root_bits();
    int space;
    logic [35:0] next_frame;
    logic [35:0] pages;
    report::info("walks under the host root 5_5A5A_5C00 in context 9");
    next_frame = reference::next_table_frame;
    reference::next_table_frame = 36'h5_5A5A_5C00;
    space = new_space(16'h0A5C, 16'h0C35);
    reference::next_table_frame = next_frame;
    pages = 36'h0_0720_0000;
    map_pages(space, pages, 8);
    activate(space, 9);
    sync_reference(reference::epoch);
    push(reference::make_descriptor({pages, 12'd0}, space, 2'd1, 1'b0, 4096, 8, 4096));
    wait_idle();
  endtask

  // Present seven descriptors to stream 1 while the span port is stalled, so that its buffer fills
  task automatic check_stream_buffer(int space, logic [47:0] base);
    longint accepted_before;
    longint taken;
    longint last_accept;
    longint reads_before;
    report::info("stream 1 buffer: six descriptors behind one that the stalled span port holds up");
    reads_before = u_memory.reads;
    accepted_before = u_descriptors.accepted;
    span_stall = 1'b1;

    // 200 spans of one descriptor overflow the queue, so the generator stops inside it
    push(reference::make_descriptor(base + 48'h40, space, 2'd1, 1'b0, 64, 200, 64'h20_1000));
    for (int i = 0; i < 6; i++) begin
      push(reference::make_descriptor(base + 48'(64 * i + 128), space, 2'd1, 1'(i % 2), 64 + 64 * i, 8 + i,
                                      64'h20_1000));
    end
    clocks(600);
    taken = u_descriptors.accepted - accepted_before;
    report::info($sformatf("stream 1 took %0d of 7 descriptors with the span port stalled", taken));
    if (taken < 3)
      report::fail($sformatf("stream 1 took %0d descriptors, fewer than the one it cuts and two buffered", taken));
    if (taken >= 7) report::fail("stream 1 took every descriptor with its spans stalled");

    // desc_valid stays high, so desc_ready must stay low while nothing moves
    last_accept = u_descriptors.last_accept_cycle;
    clocks(300);
    if (u_descriptors.last_accept_cycle != last_accept)
      report::fail("descriptor accepted by a full stream with the span port stalled");
    if (desc_valid !== 1'b1) report::fail("bench stopped presenting the waiting descriptor");
    span_stall = 1'b0;
    wait_idle();
    if (u_descriptors.accepted - accepted_before != 7)
      report::fail($sformatf("%0d of 7 descriptors accepted after the stall", u_descriptors.accepted - accepted_before));
    if (u_memory.reads != reads_before)
      report::fail($sformatf("%0d table reads for spans that all hit", u_memory.reads - reads_before));
  endtask

  // Test: only the guest and host leaves miss

  task automatic test_leaf_miss();
    int space;
    logic [35:0] region;
    longint first;
    longint last;
    longint reads_before;
    int skip;
    int count;
    real figure;
    space = new_space(16'h0011, 16'h0101);
    align_guest_data(reference::spaces[space].machine);
    region = 36'h0_0080_0000;
    report::info("mapping 512 pages that share their guest and host level 1 tables");
    map_pages(space, region, 512);
    activate(space, 0);
    sync_reference(reference::epoch);
    u_memory.latency_min = 150;
    u_memory.latency_max = 150;
    report::info("warming the upper levels with 8 pages");
    push(reference::make_descriptor({region, 12'd0}, space, 2'd0, 1'b0, 64, 8, 4096));
    wait_idle();
    count = 480;
    report::info($sformatf("measuring %0d spans, each a new page", count));
    reads_before = u_memory.reads;
    u_scoreboard.span_cycles.delete();
    u_scoreboard.record_cycles = 1'b1;
    for (int s = 0; s < 4; s++) begin
      push(reference::make_descriptor({region + 36'(16 + s * count / 4), 12'(64 * s)}, space, 2'(s), 1'(s % 2), 64,
                                      count / 4,
                           4096));
    end
    wait_idle(200000);
    u_scoreboard.record_cycles = 1'b0;
    skip = 2 * walkers;
    if (u_scoreboard.span_cycles.size() < skip + 100) begin
      report::fail($sformatf("only %0d spans measured", u_scoreboard.span_cycles.size()));
      return;
    end
    first = u_scoreboard.span_cycles[skip];
    last = u_scoreboard.span_cycles[u_scoreboard.span_cycles.size() - 1];
    figure = real'(last - first) / real'(u_scoreboard.span_cycles.size() - 1 - skip);
    report::info($sformatf("%0d table reads for %0d spans", u_memory.reads - reads_before,
                           u_scoreboard.span_cycles.size()));
    if (u_memory.reads - reads_before > 2 * u_scoreboard.span_cycles.size())
      report::fail("more than the guest and host leaf read for a page whose upper levels are cached");
    $display("FIGURE leaf_miss_cycles_per_span %0.3f", figure);
    $display("FIGURE walkers %0d", walkers);
    report::info($sformatf("cycles per span times walkers %0.1f", figure * real'(walkers)));
  endtask

  // Test: peak workload for power

  task automatic test_workload();
    int space [4];
    logic [47:0] base [4];
    longint start;
    int choice;
    report::info("mapping four VMIDs over four transposed tensors");
    for (int v = 0; v < 4; v++) begin
      space[v] = new_space(16'(16'h0021 + v), 16'h0001);
      reference::machines[reference::spaces[space[v]].machine].data_stride = 36'd513;
    end
    for (int s = 0; s < 4; s++) base[s] = 48'h0000_6000_0000 + 48'(s) * 48'h0000_0100_0000;
    for (int v = 0; v < 4; v++) begin
      for (int s = 0; s < 4; s++) map_pages(space[v], base[s][47:12], 130);
      activate(space[v], v);
    end
    sync_reference(reference::epoch);
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_memory.reorder = 1'b1;
    report::info("four streams, 64-byte rows one page apart, VMIDs alternating, guest memory fragmented");
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    start = cycle;
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 4; s++) begin
        choice = (s + k) % 4;
        push(reference::make_descriptor(base[s] + 48'(64 * k), space[choice], 2'(s), 1'(s % 2), 64, 128, 4096 + 64,
                                        8, 512));
      end
    end
    wait_idle(300000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    report::info($sformatf("%0d spans and %0d table reads in %0d cycles", u_scoreboard.spans, u_memory.reads,
                           cycle - start));
  endtask

  // Test: random traffic with backpressure

  task automatic test_random();
    int space [4];
    logic [47:0] windows [$];
    int window_space [$];
    longint window_bytes [$];
    logic [26:0] region;
    int pick;
    descriptor_t d;
    report::info("mapping 4 KB, 2 MB and mixed regions in four spaces");
    space[0] = new_space(16'h0041, 16'h0001);
    space[1] = new_space(16'h0041, 16'h0002);
    space[2] = new_space(16'h0042, 16'h0001);
    space[3] = new_space(16'h0043, 16'h0007);
    for (int v = 0; v < 4; v++) begin
      windows.push_back({36'h0_0020_0000 + 36'(v * 64), 12'd0});
      window_space.push_back(space[v]);
      window_bytes.push_back(64'd64 * 4096);
      map_pages(space[v], 36'h0_0020_0000 + 36'(v * 64), 64);
      windows.push_back({36'h0_1234_5000 + 36'(v * 1024), 12'd0});
      window_space.push_back(space[v]);
      window_bytes.push_back(64'd24 * 4096);
      map_pages(space[v], 36'h0_1234_5000 + 36'(v * 1024), 24);
      region = 27'h000_0300 + 27'(v * 4);
      reference::map_region(space[v], region, 1'b1, 1'b1);
      reference::map_region(space[v], region + 27'd1, 1'b1, 1'b1);
      windows.push_back({region, 21'd0});
      window_space.push_back(space[v]);
      window_bytes.push_back(64'd2 * 64'h20_0000);
      reference::map_region(space[v], region + 27'd2, 1'b1, 1'b0);
      windows.push_back({region + 27'd2, 21'd0});
      window_space.push_back(space[v]);
      window_bytes.push_back(64'h20_0000);
      reference::map_region(space[v], region + 27'd3, 1'b0, 1'b1);
      windows.push_back({region + 27'd3, 21'd0});
      window_space.push_back(space[v]);
      window_bytes.push_back(64'h20_0000);
    end
    for (int v = 0; v < 4; v++) activate(space[v], 2 * v + 1);

    // faulty pages in the first window of each space, aborted by the fault server
    for (int v = 0; v < 4; v++) begin
      logic [35:0] first;
      first = 36'h0_0020_0000 + 36'(v * 64);
      reference::set_entry_bits(reference::guest_leaf_address(space[v], first + 36'(5 + v)), 64'h1, 64'h0);
      reference::set_entry_bits(reference::host_leaf_address(space[v], first + 36'(21 + v)), 64'h1, 64'h0);
      reference::set_entry_bits(reference::guest_leaf_address(space[v], first + 36'(30 + v)), 64'h6, 64'h2);
      reference::set_line_error(reference::guest_leaf_address(space[v], first + 36'd48), 1'b1);
    end
    sync_reference(reference::epoch);
    fault_policy = POLICY_ABORT;
    u_memory.latency_min = 1;
    u_memory.latency_max = 60;
    u_memory.reorder = 1'b1;
    u_memory.arready_percent = 70;
    span_ready_percent = 70;
    u_descriptors.gap_percent = 20;
    u_ahb.idle_select = 1'b1;
    report::info("random descriptors with backpressure, reordered reads and invalidations");
    for (int n = 0; n < 160; n++) begin
      pick = reference::random_below(windows.size());
      d = random_descriptor(window_space[pick], 2'(reference::random_below(4)), reference::random_chance(50),
                            windows[pick],
                            window_bytes[pick], reference::random_chance(30) ? 20000 : 600);
      push(d);
      if (n % 16 == 15) begin
        case (reference::random_below(5))
          0: invalidate(CMD_INV_ALL);
          1: invalidate_space_page(CMD_INV_VMID, space[reference::random_below(4)]);
          2: invalidate_space_page(CMD_INV_ASID, space[reference::random_below(4)]);
          3: invalidate_space_page(CMD_INV_PAGE, window_space[pick], d.base[47:12]);
          default: clocks(200);
        endcase
      end
      while (u_descriptors.queue.size() > 6) clocks(10);
    end
    wait_idle(300000);
    span_ready_percent = 100;
    u_memory.arready_percent = 100;
    fault_policy = POLICY_NONE;
    report::info($sformatf("%0d spans, %0d cut at 2 MB, %0d aborted, %0d faults, %0d table reads", u_scoreboard.spans,
                           u_scoreboard.cut_2m_spans, u_scoreboard.aborted_spans, faults_seen, u_memory.reads));
  endtask

  // Test: 2 MB pages

  // Run a descriptor over cached 2 MB regions: one 2 MB span per row, one a cycle, and no table read
  task automatic expect_2m_rows(descriptor_t d, int rows);
    longint reads_before;
    longint cut_before;
    longint spans_before;
    longint gap;
    reads_before = u_memory.reads;
    cut_before = u_scoreboard.cut_2m_spans;
    spans_before = u_scoreboard.spans;
    u_scoreboard.span_cycles.delete();
    u_scoreboard.record_cycles = 1'b1;
    push(d);
    wait_idle();
    u_scoreboard.record_cycles = 1'b0;
    if (u_memory.reads != reads_before)
      report::fail($sformatf("%0d table reads in a pass over cached 2 MB pages", u_memory.reads - reads_before));
    if (u_scoreboard.spans - spans_before != rows || u_scoreboard.cut_2m_spans - cut_before != rows)
      report::fail($sformatf("VMID %h ASID %h: %0d spans with %0d cut at 2 MB, expected %0d rows each one 2 MB span",
                             d.vmid, d.asid, u_scoreboard.spans - spans_before, u_scoreboard.cut_2m_spans - cut_before,
                             rows));
    for (int i = 1; i < u_scoreboard.span_cycles.size(); i++) begin
      gap = u_scoreboard.span_cycles[i] - u_scoreboard.span_cycles[i - 1];
      if (gap != 1) report::fail($sformatf("cached 2 MB spans %0d cycles apart", gap));
    end
  endtask

  // Runs probed for their 2 MB region

  // Give the lead descriptors a context of their own with 16 pages of 4 KB
  // Commands of the tests' own VMIDs leave the lead's translations cached, so a lead that a faulted span holds
  // back takes no walker from the spans behind it.
  task automatic make_lead(int index, logic [15:0] vmid, logic [47:0] base);
    lead_space = new_space(vmid, 16'h0001);
    lead_base = base;
    map_pages(lead_space, base[47:12], 16);
    activate(lead_space, index);
    sync_reference(reference::epoch);
  endtask

  // Push a descriptor behind a lead descriptor on the same stream, two runs of eight 4 KB spans each
  // The table is probed for each run while it waits behind the run before it, and the streams take the probe
  // in turn, one a cycle. The first run of the descriptor waits behind the lead's second run, so it is
  // surely probed, provided that it reaches the stream before that run is loaded.
  task automatic push_probed(descriptor_t d);
    longint accepted;
    longint start;
    longint lead_cycle;
    accepted = u_descriptors.accepted;
    start = cycle;
    lead_cycle = -1;
    push(reference::make_descriptor(lead_base, lead_space, d.stream, 1'b0, 32768, 2, 32768));
    push(d);
    while (u_descriptors.accepted < accepted + 2 && cycle - start < 20000) begin
      clocks(1);
      if (u_descriptors.accepted == accepted + 1 && lead_cycle < 0) lead_cycle = u_descriptors.last_accept_cycle;
    end
    if (u_descriptors.accepted < accepted + 2) report::fail("descriptor behind a lead descriptor not accepted");
    else if (lead_cycle >= 0 && u_descriptors.last_accept_cycle - lead_cycle > 4)
      report::fail($sformatf("descriptor at %h accepted %0d cycles after its lead, which may not hold it back",
                             d.base, u_descriptors.last_accept_cycle - lead_cycle));
  endtask

  // Run one descriptor of one run behind a lead, and expect its cut: one span cut at 2 MB when its region is
  // held, else one 4 KB span for each page
  task automatic expect_probed_cut(descriptor_t d, bit held, string what);
    longint spans_before;
    longint cut_before;
    longint pages;
    longint start;
    pages = (longint'(d.base[11:0]) + longint'(d.count0) + 64'h1000) >> 12;
    spans_before = u_scoreboard.spans;
    cut_before = u_scoreboard.cut_2m_spans;
    start = cycle;
    push_probed(d);
    wait_idle();

    // Leave out the lead's 16 spans of 4 KB
    if (u_scoreboard.spans - spans_before - 16 != (held ? 1 : pages) ||
        u_scoreboard.cut_2m_spans - cut_before != (held ? 1 : 0))
      report::fail($sformatf("%s: %0d bytes at %h on stream %0d from cycle %0d %s, %s", what,
                             longint'(d.count0) + 1, d.base, d.stream, start,
                             $sformatf("left as %0d spans with %0d cut at 2 MB", u_scoreboard.spans - spans_before - 16,
                                       u_scoreboard.cut_2m_spans - cut_before),
                             held ? "expected one span cut at 2 MB" :
                                    $sformatf("expected %0d spans cut at 4 KB", pages)));
  endtask

  // Fill the region table from an empty start and cut the next passes at 2 MB, for contexts whose VMID and
  // ASID bits are complements of each other
  task automatic check_region_table();
    int spaces [2];
    logic [47:0] bases [2];
    logic [47:0] region;
    int space;
    report::info("region table: 16 regions of each of two contexts with complementary VMID and ASID bits");
    spaces[0] = new_space(16'hA5C3, 16'h3C5A);
    spaces[1] = new_space(16'h5A3C, 16'hC3A5);
    bases[0] = 48'h0000_C000_0000;
    bases[1] = 48'h0000_F000_0000;
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < 16; i++) reference::map_region(spaces[v], bases[v][47:21] + 27'(i), 1'b1, 1'b1);
      activate(spaces[v], 4 + v);
    end
    sync_reference(reference::epoch);

    // every command empties the table, so the 16 walked regions take all 16 entries
    for (int v = 0; v < 2; v++) begin
      invalidate_space_page(CMD_INV_VMID, spaces[v]);
      push(reference::make_descriptor(bases[v] + 48'h800, spaces[v], 2'd0, 1'b0, 16384, 16, 64'h20_1000));
      wait_idle();
      expect_2m_rows(reference::make_descriptor(bases[v] + 48'h800, spaces[v], 2'd1, 1'b0, 16384, 16, 64'h20_1000),
                     16);
      expect_2m_rows(reference::make_descriptor(bases[v] + 48'h800 + 48'(64'h20_1000 * 15), spaces[v], 2'd2, 1'b1,
                                                16384, 16, -64'sh20_1000), 16);
    end

    // one region walked after each command, then rows of it probed one after another from a varying cycle
    report::info("region table: the first region after each command, probed by consecutive rows");
    for (int k = 0; k < 6; k++) begin
      space = spaces[k % 2];
      region = bases[k % 2] + 48'(64'h20_0000 * (3 + k));
      invalidate_space_page(CMD_INV_VMID, space);
      push(reference::make_descriptor(region + 48'(64'h1000 * k), space, 2'(k % 4), 1'b0, 64, 1, 0));
      wait_idle();
      clocks(k);
      expect_2m_rows(reference::make_descriptor(region + 48'h3000 + 48'(64 * k), space, 2'((k + 1) % 4), 1'(k % 2),
                                                8192, 8, 64'h4_0000), 8);
    end
  endtask

  // Test: 2 MB pages split into 4 KB pages

  // Wait until every span has left, failing and aborting any fault so that the run goes on
  task automatic wait_idle_without_fault(string what);
    record_t record;
    longint start;
    start = cycle;
    while (!(u_descriptors.empty() && u_scoreboard.idle())) begin
      if (fault_irq === 1'b1) begin
        wait_fault(record);
        report::fail($sformatf("%s: unexpected fault %s", what, show(record)));
        resolve(record, 1'b1);
      end else begin
        clocks(1);
      end
      if (cycle - start > 60000) begin
        report::fail($sformatf("%s: spans still expected after 60000 cycles", what));
        break;
      end
    end
    wait_idle();
  endtask

  // Push one descriptor and wait until the block has taken it
  task automatic push_taken(descriptor_t d);
    longint accepted;
    accepted = u_descriptors.accepted;
    push(d);
    wait_accepted(accepted + 1);
    clocks(40);
  endtask

  // Read a 2 MB page after a command, so that its region is held and its translation cached, then push a write
  // descriptor on it behind a lead, so that its first span is cut at 2 MB, and expect that span to fault on
  // permission
  task automatic fault_start(int space, descriptor_t d, output record_t record);
    invalidate_space_page(CMD_INV_VMID, space);
    push(reference::make_descriptor({d.base[47:12], 12'h000}, space, d.stream - 2'd1, 1'b0, 64, 1, 0));
    wait_idle();
    push_probed(d);
    expect_fault(FAULT_PERMISSION, d.stream, d.base, record, 8000);
  endtask

  // Map a read-only 2 MB page and fault a write span of one run on it
  task automatic split_start(int space, logic [47:0] region, logic [1:0] stream, logic [47:0] start, int bytes,
                             output record_t record);
    reference::map_region(space, region[47:21], 1'b1, 1'b1, PERM_READ_WRITE);
    reference::set_entry_bits(reference::guest_entry_address(space, region, 2, 1'b0), 64'h6, 64'h2);
    fault_start(space, reference::make_descriptor(start, space, stream, 1'b1, bytes, 1, 0), record);
  endtask

  // Split a 2 MB page into writable 4 KB pages, each on a host page of its own in reverse order
  function automatic void split_region(int space, logic [47:0] region);
    reference::next_epoch();
    reference::map_region(space, region[47:21], 1'b0, 1'b0, PERM_READ_WRITE);
  endfunction

  // Split the host's 2 MB page under a guest 2 MB page into writable 4 KB pages, on host pages in reverse order
  function automatic void split_host_page(int space, logic [47:0] region);
    logic [63:0] guest;
    int machine;
    guest = reference::read_now(reference::guest_entry_address(space, region, 2, 1'b0));
    machine = reference::spaces[space].machine;
    reference::next_epoch();
    for (int i = 511; i >= 0; i--)
      reference::host_map(reference::machines[machine].host_root, {guest[47:21], 9'(i)},
                          reference::allocate_data_frame(), PERM_READ_WRITE, 1'b0);
  endfunction

  // Split a guest 2 MB page into writable 4 KB pages on its guest physical pages in reverse order, under the
  // host's 2 MB page
  function automatic void split_guest_page(int space, logic [47:0] region);
    logic [63:0] guest;
    guest = reference::read_now(reference::guest_entry_address(space, region, 2, 1'b0));
    reference::next_epoch();
    for (int i = 0; i < 512; i++)
      reference::map_guest_page(space, {region[47:21], 9'(i)}, {guest[47:21], 9'(511 - i)}, PERM_READ_WRITE);
  endfunction

  // Check a split's pieces, and that each later piece left at least one memory latency after the one before,
  // since its walk reads a leaf from memory and starts only after that piece has left
  function automatic void expect_pieces(int split, int pieces, int aborted);
    if (!u_scoreboard.splits[split].finished || u_scoreboard.splits[split].pieces != pieces ||
        u_scoreboard.splits[split].aborted != aborted)
      report::fail($sformatf("split span at %h: %0d pieces with %0d aborted, finished %b, expected %0d with %0d",
                             u_scoreboard.splits[split].first, u_scoreboard.splits[split].pieces,
                             u_scoreboard.splits[split].aborted, u_scoreboard.splits[split].finished, pieces,
                             aborted));
    if (pieces > 1 && u_scoreboard.splits[split].shortest_gap < longint'(u_memory.latency_min))
      report::fail($sformatf("split span at %h: pieces %0d cycles apart, less than a memory latency of %0d cycles",
                             u_scoreboard.splits[split].first, u_scoreboard.splits[split].shortest_gap,
                             u_memory.latency_min));
  endfunction

  // Run the review case of a permission fault, a split, an invalidation and a retry, with two spans sharing the walk
  task automatic check_split_retry(int space, logic [47:0] region);
    logic [47:0] start;
    logic [47:0] sharer_write;
    logic [47:0] sharer_read;
    record_t record;
    longint reads_before;
    int split;
    report::info("DR-19: write span cut at 2 MB on a read-only 2 MB page, page split into 4 KB pages, retry");
    reference::map_region(space, region[47:21] + 27'd1, 1'b1, 1'b1, PERM_READ_WRITE);
    start = region + 48'h1F_B800;
    split_start(space, region, 2'd1, start, 64'h6000, record);

    // a write span of another stream, cut before the command, shares the faulted walk
    sharer_write = region + 48'h1F_BC00;
    push_taken(reference::make_descriptor(sharer_write, space, 2'd2, 1'b1, 64, 1, 0));
    split_region(space, region);
    invalidate_space_page(CMD_INV_VMID, space);

    // a read span of the first page cut after the command leaves after the pieces with the first piece's page
    sharer_read = region + 48'h1F_B040;
    push_taken(reference::make_descriptor(sharer_read, space, 2'd3, 1'b0, 64, 1, 0));
    split = u_scoreboard.expect_split(2'd1, start, 64'h4800);
    u_scoreboard.expect_sharer(2'd2, sharer_write);
    u_scoreboard.expect_sharer(2'd3, sharer_read);
    reads_before = u_memory.reads;
    resolve(record, 1'b0);
    wait_idle_without_fault("retried split span");
    expect_pieces(split, 5, 0);
    if (u_memory.reads - reads_before < 4)
      report::fail($sformatf("%0d table reads for a split span whose four later pieces each walk from memory",
                             u_memory.reads - reads_before));

    // the stream goes on, in the next 2 MB page and on the new 4 KB pages
    push(reference::make_descriptor(region + 48'h20_3000, space, 2'd1, 1'b1, 64, 1, 0));
    push(reference::make_descriptor(region + 48'h1F_C040, space, 2'd1, 1'b1, 9000, 1, 0));
    wait_idle_without_fault("stream after the split span");
  endtask

  // Later pieces fault with each code, and each is retried after mending or aborted
  task automatic check_split_piece_faults(int space, logic [47:0] region);
    logic [47:0] start;
    logic [35:0] page;
    record_t record;
    int split;
    report::info("split span whose later pieces fault: guest and host leaves not present, read-only pieces");
    start = region + 48'h8800;
    page = start[47:12];
    split_start(space, region, 2'd0, start, 64'h5000, record);
    split_region(space, region);
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd1), 64'h1, 64'h0);
    reference::set_entry_bits(reference::host_leaf_address(space, page + 36'd2), 64'h1, 64'h0);
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd3), 64'h6, 64'h2);
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd5), 64'h1, 64'h0);
    invalidate_space_page(CMD_INV_VMID, space);
    split = u_scoreboard.expect_split(2'd0, start, 64'h5000);
    resolve(record, 1'b0);

    // mend the second piece and remap the fifth while the port waits, so the fifth's walk must see the change
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page + 36'd1, 12'd0}, record, 8000);
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd1), 64'h1, 64'h1);
    void'(reference::map_page(space, page + 36'd4));
    invalidate_space_page(CMD_INV_VMID, space);
    resolve(record, 1'b0);
    expect_fault(FAULT_HOST_NOT_PRESENT, 2'd0, {page + 36'd2, 12'd0}, record, 8000);
    resolve(record, 1'b1);
    expect_fault(FAULT_PERMISSION, 2'd0, {page + 36'd3, 12'd0}, record, 8000);
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd3), 64'h6, 64'h6);
    invalidate_space_page(CMD_INV_PAGE, space, page + 36'd3);
    resolve(record, 1'b0);
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page + 36'd5, 12'd0}, record, 8000);
    resolve(record, 1'b1);
    wait_idle_without_fault("split span with faulted pieces");
    expect_pieces(split, 6, 2);
  endtask

  // Fault the first piece on permission, retry it into a walk fault and abort it, which also aborts the write span
  // that shares its walk, then retry a later piece and abort another, and fault a later span of the first page
  task automatic check_split_first_piece(int space, logic [47:0] region);
    logic [47:0] start;
    logic [47:0] sharer;
    logic [47:0] late;
    logic [47:0] line;
    logic [35:0] page;
    record_t record;
    int split;
    longint waited;
    report::info("split span whose first piece faults on permission, then on its walk, and is aborted with its sharer");
    start = region + 48'h1_2F00;
    page = start[47:12];
    split_start(space, region, 2'd2, start, 64'h2200, record);
    sharer = {page, 12'h040};
    push_taken(reference::make_descriptor(sharer, space, 2'd3, 1'b1, 64, 1, 0));
    split_region(space, region);
    reference::set_entry_bits(reference::guest_leaf_address(space, page), 64'h6, 64'h2);
    reference::set_entry_bits(reference::host_leaf_address(space, page + 36'd1), 64'h1, 64'h0);
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd2), 64'h6, 64'h2);
    invalidate_space_page(CMD_INV_ASID, space);
    split = u_scoreboard.expect_split(2'd2, start, 64'h2200);
    u_scoreboard.expect_sharer(2'd3, sharer, 1'b1);
    resolve(record, 1'b0);
    expect_fault(FAULT_PERMISSION, 2'd2, start, record, 8000);

    // the first piece's walk itself faults on the retry
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space, page), 64'h1, 64'h0);
    invalidate_space_page(CMD_INV_PAGE, space, page);
    resolve(record, 1'b0);
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd2, start, record, 8000);

    // DR-21: a span of the first page, generated after the abort while the second piece walks, gets a walk of its
    // own and faults with a record of its own after the split span, never leaving aborted with the first walk
    line = reference::host_leaf_address(space, page + 36'd1);
    u_memory.hold_line(line);
    resolve(record, 1'b1);
    waited = cycle;
    while (!u_memory.is_pending(line) && cycle - waited < 20000) clocks(1);
    if (!u_memory.is_pending(line)) report::fail("second piece's walk never read its host leaf");
    late = {page, 12'h080};
    push_taken(reference::make_descriptor(late, space, 2'd0, 1'b0, 64, 1, 0));
    clocks(40);
    u_memory.release_line(line);
    expect_fault(FAULT_HOST_NOT_PRESENT, 2'd2, {page + 36'd1, 12'd0}, record, 8000);
    reference::next_epoch();
    reference::set_entry_bits(reference::host_leaf_address(space, page + 36'd1), 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_VMID, space);
    resolve(record, 1'b0);
    expect_fault(FAULT_PERMISSION, 2'd2, {page + 36'd2, 12'd0}, record, 8000);
    resolve(record, 1'b1);
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, late, record, 8000);
    resolve(record, 1'b1);
    wait_idle_without_fault("split span with its first piece aborted");
    expect_pieces(split, 4, 2);
  endtask

  // Invalidate while the third piece's walk waits for its host leaf. Variant 0 releases the read after the command
  // completes, variant 1 during the command. Variants 2 and 3 release it during an INV_VMID, one cycle apart, so
  // that the fourth piece's restart, held until the command completes, waits an even number of cycles in one of
  // them and an odd number in the other. The command removes the first page's translation, so a fourth piece walk
  // that filled the translation cache under the walker's key would give the first page the fourth page's address.
  task automatic check_split_invalidation(int space, logic [47:0] region, int variant);
    logic [47:0] start;
    logic [47:0] sharer;
    logic [47:0] line;
    logic [35:0] page;
    record_t record;
    int split;
    int changed;
    longint waited;
    report::info($sformatf("split span with an invalidation while a piece walk is in flight, variant %0d", variant));

    // the third piece's host leaf starts a line of its own, so the first two pieces' walks do not wait on it
    start = region + 48'h2_6F00;
    page = start[47:12];
    split_start(space, region, 2'd0, start, 64'h3200, record);

    // a write span of the first page, cut before the command, shares the walk and must keep its translation
    sharer = {page, 12'h100};
    push_taken(reference::make_descriptor(sharer, space, 2'd2, 1'b1, 64, 1, 0));
    split_region(space, region);
    invalidate_space_page(CMD_INV_VMID, space);
    split = u_scoreboard.expect_split(2'd0, start, 64'h3200);
    u_scoreboard.expect_sharer(2'd2, sharer);
    line = reference::host_leaf_address(space, page + 36'd2);
    u_memory.hold_line(line);
    resolve(record, 1'b0);
    waited = cycle;
    while (!u_memory.is_pending(line) && cycle - waited < 20000) clocks(1);
    if (!u_memory.is_pending(line)) report::fail("third piece's walk never read its host leaf");

    // remap the first, third and fourth pages while the third piece's walk is in flight
    reference::next_epoch();
    changed = reference::epoch;
    if (variant == 0) void'(reference::map_page(space, page));
    void'(reference::map_page(space, page + 36'd2));
    void'(reference::map_page(space, page + 36'd3));
    if (variant == 0) begin
      invalidate_space_page(CMD_INV_VMID, space);
      u_memory.release_line(line);
    end else begin
      // The third piece leaves about 200 cycles after the command is written, long after it was accepted, so
      // the fourth piece's walk starts after the command completes
      u_scoreboard.expect_floor(2'd0, {page + 36'd3, 12'd0}, changed);
      fork
        if (variant == 1) invalidate_space_page(CMD_INV_PAGE, space, page + 36'd3);
        else invalidate_space_page(CMD_INV_VMID, space);
        begin
          clocks(variant == 3 ? 201 : 200);
          u_memory.release_line(line);
        end
      join
    end
    wait_idle_without_fault("split span across an invalidation");
    expect_pieces(split, 5, 0);

    // spans after the command see every remapped page, so no piece walk filled a cache
    push(reference::make_descriptor({page, 12'h200}, space, 2'd3, 1'b0, 64, 3, 4096));
    wait_idle_without_fault("spans over the remapped pieces");
  endtask

  // Hold later pieces at the head behind a stalled span port while walks of other streams complete, so that
  // each piece leaves with its own walk's result and not with the last completion's
  // The pieces that waited in the port leave back to back, so the spacing of expect_pieces does not apply.
  task automatic check_split_piece_held(int space, logic [47:0] region, logic [35:0] pages);
    logic [47:0] start;
    record_t record;
    int split;
    report::info("split span of 16 pieces behind a stalled span port while 96 read-only pages of other streams walk");

    // Map the other pages read-only, so that a piece that takes another walk's result loses its write permission
    map_pages(space, pages, 96, 1, 2'b01);
    start = region + 48'h3_0000;
    split_start(space, region, 2'd0, start, 65536, record);
    split_region(space, region);
    invalidate(CMD_INV_ALL);
    split = u_scoreboard.expect_split(2'd0, start, 65536);
    span_stall = 1'b1;
    resolve(record, 1'b0);
    clocks(800);
    for (int k = 0; k < 4; k++) begin
      for (int s = 1; s < 4; s++)
        push(reference::make_descriptor({pages + 36'(32 * (s - 1) + 8 * k), 12'd0}, space, 2'(s), 1'b0, 64, 8, 4096));
    end
    clocks(2500);
    span_stall = 1'b0;
    wait_idle_without_fault("split span behind a stalled span port");
    if (!u_scoreboard.splits[split].finished || u_scoreboard.splits[split].pieces != 16 ||
        u_scoreboard.splits[split].aborted != 0)
      report::fail($sformatf("split span at %h: %0d pieces with %0d aborted, finished %b, expected 16 with 0", start,
                             u_scoreboard.splits[split].pieces, u_scoreboard.splits[split].aborted,
                             u_scoreboard.splits[split].finished));
  endtask

  // Split a 64 KB span that starts inside a page into 17 pieces, the first read-only and aborted
  task automatic check_split_long(int space, logic [47:0] region);
    logic [47:0] start;
    record_t record;
    int split;
    report::info("split span of 64 KB at an unaligned address, 17 pieces, the first aborted on permission");
    start = region + 48'h2_0123;
    split_start(space, region, 2'd3, start, 65536, record);
    split_region(space, region);
    reference::set_entry_bits(reference::guest_leaf_address(space, start[47:12]), 64'h6, 64'h2);
    invalidate(CMD_INV_ALL);
    split = u_scoreboard.expect_split(2'd3, start, 65536);
    resolve(record, 1'b0);
    expect_fault(FAULT_PERMISSION, 2'd3, start, record, 8000);
    resolve(record, 1'b1);
    wait_idle_without_fault("split span of 17 pieces");
    expect_pieces(split, 17, 1);
    push(reference::make_descriptor(start + 48'h1_0000, space, 2'd3, 1'b1, 64, 1, 0));
    wait_idle_without_fault("stream after the 17 pieces");
  endtask

  // DR-20: a later piece faults on its host leaf, is mended, invalidated and retried while a write span of another
  // stream shares the split walk. The sharer leaves with the first page's translation, and a later span of the first
  // page walks to the first page's host page, since no piece walk fills the translation cache.
  task automatic check_split_piece_sharer(int space, logic [47:0] region);
    logic [47:0] start;
    logic [47:0] sharer;
    logic [35:0] page;
    record_t record;
    int split;
    report::info("DR-20: later piece retried after a fault while a span of another stream shares the split walk");
    start = region + 48'h6_0400;
    page = start[47:12];
    split_start(space, region, 2'd1, start, 64'h3000, record);
    sharer = {page, 12'h040};
    push_taken(reference::make_descriptor(sharer, space, 2'd2, 1'b1, 64, 1, 0));
    split_region(space, region);
    reference::set_entry_bits(reference::host_leaf_address(space, page + 36'd1), 64'h1, 64'h0);
    invalidate_space_page(CMD_INV_VMID, space);
    split = u_scoreboard.expect_split(2'd1, start, 64'h3000);
    u_scoreboard.expect_sharer(2'd2, sharer);
    resolve(record, 1'b0);
    expect_fault(FAULT_HOST_NOT_PRESENT, 2'd1, {page + 36'd1, 12'd0}, record, 8000);

    // The command removes the first page's own translation, so a retried piece walk that filled the cache
    // under the walker's key would be the only entry for the first page
    reference::next_epoch();
    reference::set_entry_bits(reference::host_leaf_address(space, page + 36'd1), 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_VMID, space);
    resolve(record, 1'b0);
    wait_idle_without_fault("split span with a retried piece and a sharer");
    expect_pieces(split, 4, 0);
    push(reference::make_descriptor({page, 12'h080}, space, 2'd0, 1'b0, 64, 1, 0));
    push(reference::make_descriptor({page, 12'h0C0}, space, 2'd3, 1'b1, 64, 2, 4096));
    wait_idle_without_fault("spans of the first page after the split");
  endtask

  // DR-22 and DR-27: a piece before the last is aborted while every other walker holds a walk behind the split
  // span, then the last piece is aborted, once on a span with the descriptor's last flag and once without
  task automatic check_split_abort_busy(int space, logic [47:0] region, logic [35:0] flood_pages);
    logic [47:0] start;
    logic [35:0] page;
    record_t record;
    int split;
    report::info("DR-22: piece aborted while every other walker holds a walk, then the last piece aborted");
    start = region + 48'h8_0A00;
    page = start[47:12];
    split_start(space, region, 2'd0, start, 64'h4000, record);
    split_region(space, region);
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd1), 64'h1, 64'h0);
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd4), 64'h1, 64'h0);
    invalidate_space_page(CMD_INV_VMID, space);
    split = u_scoreboard.expect_split(2'd0, start, 64'h4000);
    resolve(record, 1'b0);
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page + 36'd1, 12'd0}, record, 8000);

    // 24 pages of other streams take every other walker and fill the miss FIFO behind the split span
    flood(space, flood_pages, 8);
    clocks(1500);
    resolve(record, 1'b1);
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page + 36'd4, 12'd0}, record, 8000);
    resolve(record, 1'b1);
    wait_idle_without_fault("split span with pieces aborted behind busy walkers");
    expect_pieces(split, 5, 2);

    // the last piece aborted in the first run of a descriptor of two runs, so without the last flag
    report::info("DR-27: last piece aborted in a span that is not its descriptor's last");
    region = region + 48'h20_0000;
    start = region + 48'h9_0F00;
    page = start[47:12];
    reference::map_region(space, region[47:21], 1'b1, 1'b1, PERM_READ_WRITE);
    reference::set_entry_bits(reference::guest_entry_address(space, region, 2, 1'b0), 64'h6, 64'h2);
    fault_start(space, reference::make_descriptor(start, space, 2'd1, 1'b1, 64'h1200, 2,
                                                   longint'({flood_pages, 12'd0}) - longint'(start)), record);
    split_region(space, region);
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd2), 64'h1, 64'h0);
    invalidate_space_page(CMD_INV_VMID, space);
    split = u_scoreboard.expect_split(2'd1, start, 64'h1200);
    resolve(record, 1'b0);
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd1, {page + 36'd2, 12'd0}, record, 8000);
    resolve(record, 1'b1);
    wait_idle_without_fault("split span with its last piece aborted");
    expect_pieces(split, 3, 1);
  endtask

  // DR-24: a guest 2 MB page whose host page is split into 4 KB pages, and the mirror, a guest page split into 4 KB
  // pages over a host 2 MB page. Every piece's host page comes from its own guest physical page.
  task automatic check_split_host(int space, logic [47:0] region);
    logic [47:0] start;
    logic [63:0] guest;
    record_t record;
    int split;
    for (int variant = 0; variant < 2; variant++) begin
      report::info(variant == 0 ? "DR-24: guest 2 MB page over a host page split into 4 KB pages" :
                                  "DR-24: guest page split into 4 KB pages over a host 2 MB page");
      start = region + 48'h3_4800;
      reference::map_region(space, region[47:21], 1'b1, 1'b1, PERM_READ_WRITE);
      guest = reference::read_now(reference::guest_entry_address(space, region, 2, 1'b0));
      if (variant == 0)
        reference::set_entry_bits(reference::host_entry_address(reference::spaces[space].machine,
                                                                {guest[47:21], 21'd0}, 2), 64'h6, 64'h2);
      else
        reference::set_entry_bits(reference::guest_entry_address(space, region, 2, 1'b0), 64'h6, 64'h2);
      fault_start(space, reference::make_descriptor(start, space, 2'(variant), 1'b1, 64'h4000, 1, 0), record);
      if (variant == 0) split_host_page(space, region);
      else split_guest_page(space, region);
      invalidate_space_page(CMD_INV_VMID, space);
      split = u_scoreboard.expect_split(2'(variant), start, 64'h4000);
      resolve(record, 1'b0);
      wait_idle_without_fault("split span over 4 KB pages of one stage");
      expect_pieces(split, 5, 0);
      region = region + 48'h20_0000;
    end
  endtask

  // DR-25: two write spans of 64 KB, cut at 2 MB on two streams, start on one page and share its walk. Both
  // leave as 17 pieces, the second split in its turn with the shared walk's translation in its first piece.
  task automatic check_split_shared_cut(int space, logic [47:0] region);
    logic [47:0] start;
    logic [47:0] second;
    record_t record;
    int split;
    int second_split;
    report::info("DR-25: two spans cut at 2 MB on two streams share the walk of their first page, both split");
    start = region + 48'h4_0123;
    second = region + 48'h4_0800;
    reference::map_region(space, region[47:21], 1'b1, 1'b1, PERM_READ_WRITE);
    reference::set_entry_bits(reference::guest_entry_address(space, region, 2, 1'b0), 64'h6, 64'h2);
    fault_start(space, reference::make_descriptor(start, space, 2'd0, 1'b1, 65536, 1, 0), record);
    push_probed(reference::make_descriptor(second, space, 2'd1, 1'b1, 65536, 1, 0));
    clocks(100);
    split_region(space, region);
    invalidate_space_page(CMD_INV_VMID, space);
    split = u_scoreboard.expect_split(2'd0, start, 65536);
    u_scoreboard.expect_sharer(2'd1, second);
    second_split = u_scoreboard.expect_split(2'd1, second, 65536);
    resolve(record, 1'b0);
    wait_idle_without_fault("two split spans that share a walk");
    expect_pieces(split, 17, 0);
    expect_pieces(second_split, 17, 0);
  endtask

  // DR-26: a split span whose first piece is retried onto a writable 2 MB page, and one whose fifth piece is. Both
  // go on in 4 KB pieces, each piece with its host address in the 2 MB page.
  task automatic check_split_resize(int space, logic [47:0] region);
    logic [47:0] start;
    logic [35:0] page;
    record_t record;
    int split;
    report::info("DR-26: first piece retried onto a 2 MB page");
    start = region + 48'h5_0C00;
    page = start[47:12];
    split_start(space, region, 2'd3, start, 64'h3000, record);
    split_region(space, region);
    reference::set_entry_bits(reference::guest_leaf_address(space, page), 64'h6, 64'h2);
    invalidate_space_page(CMD_INV_VMID, space);
    split = u_scoreboard.expect_split(2'd3, start, 64'h3000);
    resolve(record, 1'b0);
    expect_fault(FAULT_PERMISSION, 2'd3, start, record, 8000);
    reference::next_epoch();
    reference::map_region(space, region[47:21], 1'b1, 1'b1, PERM_READ_WRITE);
    invalidate_space_page(CMD_INV_VMID, space);
    resolve(record, 1'b0);
    wait_idle_without_fault("split span whose first piece is retried onto a 2 MB page");
    expect_pieces(split, 4, 0);

    report::info("DR-26: fifth piece retried onto a 2 MB page");
    region = region + 48'h20_0000;
    start = region + 48'h6_0100;
    page = start[47:12];
    split_start(space, region, 2'd2, start, 64'h6000, record);
    split_region(space, region);
    reference::set_entry_bits(reference::guest_leaf_address(space, page + 36'd4), 64'h1, 64'h0);
    invalidate_space_page(CMD_INV_VMID, space);
    split = u_scoreboard.expect_split(2'd2, start, 64'h6000);
    resolve(record, 1'b0);
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd2, {page + 36'd4, 12'd0}, record, 8000);
    reference::next_epoch();
    reference::map_region(space, region[47:21], 1'b1, 1'b1, PERM_READ_WRITE);
    invalidate_space_page(CMD_INV_VMID, space);
    resolve(record, 1'b0);
    wait_idle_without_fault("split span whose fifth piece is retried onto a 2 MB page");
    expect_pieces(split, 7, 0);
  endtask

  // Walk on walker 8 behind seven held walks while the pieces of a split span walk and restart on another walker,
  // then walk on walker 1 behind one held walk. Each walker is known by the AR ID of its reads. Walker 8's walk is
  // not a piece walk, so it must fill the translation cache and the nested TLB. Walker 1's host walk must start
  // from the host cache's level 2 entry that walker 8 filled.
  task automatic check_walker_fills(int space, logic [47:0] region);
    int blocker_space;
    int walk_space;
    int machine;
    logic [35:0] blockers;
    logic [47:0] walk_region;
    logic [35:0] walked;
    logic [35:0] second;
    logic [47:0] walked_leaf;
    logic [47:0] blocker_leaf;
    logic [47:0] second_leaf;
    logic [47:0] host_root_line;
    logic [47:0] host_upper_line;
    logic [63:0] second_entry;
    logic [47:0] start;
    record_t record;
    int split;
    longint reads_before;
    longint waited;
    report::info("walker 8 walks behind seven held walks while a split span's piece walks restart");
    blocker_space = new_space(16'h00E5, 16'h0001);
    walk_space = new_space(16'h00E6, 16'h0001);
    machine = reference::spaces[walk_space].machine;
    blockers = 36'h0_0A00_0000;
    map_pages(blocker_space, blockers, 16);
    walk_region = 48'h0000_C000_0000;
    reference::map_region(walk_space, walk_region[47:21], 1'b0, 1'b1);
    reference::map_region(walk_space, walk_region[47:21] + 27'd1, 1'b0, 1'b1);
    activate(blocker_space, 4);
    activate(walk_space, 5);
    walked = walk_region[47:12] + 36'd16;
    second = walk_region[47:12] + 36'd512 + 36'd16;

    // fault a span cut at 2 MB and split its page, so that its retry walks three pieces
    start = region + 48'h7_0C00;
    split_start(space, region, 2'd1, start, 64'h2000, record);
    split_region(space, region);
    invalidate_space_page(CMD_INV_VMID, space);
    split = u_scoreboard.expect_split(2'd1, start, 64'h2000);

    // hold seven walks at their guest leaf line, then the walk on walker 8 at its own
    blocker_leaf = reference::guest_leaf_address(blocker_space, blockers);
    walked_leaf = reference::guest_leaf_address(walk_space, walked);
    u_memory.hold_line(blocker_leaf);
    u_memory.hold_line(walked_leaf);
    u_memory.watch_line(walked_leaf);
    push(reference::make_descriptor({blockers, 12'd0}, blocker_space, 2'd2, 1'b0, 64, 7, 4096));
    clocks(300);
    push(row(walk_space, 2'd3, 1'b0, walked));
    waited = cycle;
    while (!u_memory.is_pending(walked_leaf) && cycle - waited < 20000) clocks(1);
    if (!u_memory.is_pending(walked_leaf)) report::fail("the walk behind seven held walks never read its guest leaf");
    report::info($sformatf("the walk behind seven held walks reads on walker %0d",
                           u_memory.line_walker[walked_leaf[47:6]]));
    if (u_memory.line_walker[walked_leaf[47:6]] != 8)
      report::fail("the walk behind seven held walks is not on walker 8");

    // retry the split span, let its pieces walk and leave, then release the held walks
    resolve(record, 1'b0);
    waited = cycle;
    while (!u_scoreboard.splits[split].finished && cycle - waited < 20000) clocks(1);
    expect_pieces(split, 3, 0);
    u_memory.release_line(walked_leaf);
    u_memory.release_line(blocker_leaf);
    wait_idle_without_fault("walks held behind a split span");

    // the page walked on walker 8 hits, and the next page reads only its guest leaf
    reads_before = u_memory.reads;
    push(row(walk_space, 2'd3, 1'b0, walked, 256));
    wait_idle();
    report::info($sformatf("walker 8's page again: %0d table reads", u_memory.reads - reads_before));
    if (u_memory.reads != reads_before)
      report::fail("walker 8's walk filled no translation while another walker's piece walk restarted");
    reads_before = u_memory.reads;
    push(row(walk_space, 2'd0, 1'b0, walked + 36'd1));
    wait_idle();
    report::info($sformatf("next page of walker 8's page: %0d table reads", u_memory.reads - reads_before));
    if (u_memory.reads - reads_before != 1)
      report::fail("the next page of walker 8's page read more than its guest leaf, so walker 8 filled no nested TLB");

    // hold one walk on walker 0, then walk a page of the next 2 MB region on walker 1
    report::info("walker 1 translates a page of the next 2 MB region from the host cache's level 2 entry");
    blocker_leaf = reference::guest_leaf_address(blocker_space, blockers + 36'd8);
    second_leaf = reference::guest_leaf_address(walk_space, second);
    second_entry = reference::read_now(second_leaf);
    host_root_line = reference::host_entry_address(machine, {second_entry[47:12], 12'd0}, 4);
    host_upper_line = reference::host_entry_address(machine, {second_entry[47:12], 12'd0}, 3);
    u_memory.hold_line(blocker_leaf);
    push(row(blocker_space, 2'd2, 1'b0, blockers + 36'd8));
    clocks(300);
    u_memory.watch_line(second_leaf);
    u_memory.watch_line(host_root_line);
    u_memory.watch_line(host_upper_line);
    push(row(walk_space, 2'd1, 1'b0, second));
    waited = cycle;
    while (u_memory.line_reads[second_leaf[47:6]] == 0 && cycle - waited < 20000) clocks(1);
    clocks(300);
    u_memory.release_line(blocker_leaf);
    wait_idle_without_fault("walk on walker 1 behind a held walk");
    report::info($sformatf("page on walker %0d read the host root line %0d times and the level 3 line %0d times",
                           u_memory.line_walker[second_leaf[47:6]], u_memory.line_reads[host_root_line[47:6]],
                           u_memory.line_reads[host_upper_line[47:6]]));
    if (u_memory.line_walker[second_leaf[47:6]] != 1) report::fail("the walk behind one held walk is not on walker 1");
    if (u_memory.line_reads[host_root_line[47:6]] != 0 || u_memory.line_reads[host_upper_line[47:6]] != 0)
      report::fail("walker 1 walked from the host root past a cached level 2 entry");
  endtask

  // Hold walks at the guest leaf line of a blocker page, so that they take the walkers below the given one, then walk
  // a page on that walker. The blocker pages share one leaf line and start a line. The walker is known by the AR ID
  // of the page's guest leaf read.
  task automatic walk_behind_held(int blocker_space, logic [35:0] blockers, int held, int walk_space,
                                  logic [35:0] page);
    logic [47:0] blocker_leaf;
    logic [47:0] page_leaf;
    longint waited;
    blocker_leaf = reference::guest_leaf_address(blocker_space, blockers);
    page_leaf = reference::guest_leaf_address(walk_space, page);
    u_memory.hold_line(blocker_leaf);
    push(reference::make_descriptor({blockers, 12'd0}, blocker_space, 2'd2, 1'b0, 64, held, 4096));
    clocks(300);
    u_memory.watch_line(page_leaf);
    push(row(walk_space, 2'd3, 1'b0, page));
    waited = cycle;
    while (u_memory.line_reads[page_leaf[47:6]] == 0 && cycle - waited < 20000) clocks(1);
    u_memory.release_line(blocker_leaf);
    wait_idle_without_fault($sformatf("walk behind %0d held walks", held));
    report::info($sformatf("the walk behind %0d held walks read its guest leaf on walker %0d", held,
                           u_memory.line_walker[page_leaf[47:6]]));
    if (u_memory.line_walker[page_leaf[47:6]] != held)
      report::fail($sformatf("the walk behind %0d held walks is not on walker %0d", held, held));
  endtask

  // Walk pages of new 2 MB regions on walkers 3, 5 and 8 under cached upper entries. Walker 3's host walk of the
  // final page must start from the host cache's level 2 entry after a level 1 miss. Walker 5's fills must let the
  // next page of its region read only its guest leaf. Walker 8's guest walk must start from the guest cache's level 2
  // entry after a level 1 miss.
  task automatic check_walker_probes();
    int blocker_space;
    int walk_space;
    int machine;
    logic [35:0] blockers;
    logic [47:0] walk_base;
    logic [35:0] pages [4];
    logic [63:0] entry;
    logic [47:0] host_root_line;
    logic [47:0] host_upper_line;
    logic [47:0] guest_upper_line;
    longint reads_before;
    report::info("walks of new 2 MB regions behind held walks on walkers 3, 5 and 8");
    blocker_space = new_space(16'h00E7, 16'h0001);
    walk_space = new_space(16'h00E8, 16'h0001);
    machine = reference::spaces[walk_space].machine;
    blockers = 36'h0_0A10_0000;
    map_pages(blocker_space, blockers, 24);
    walk_base = 48'h0001_4000_0000;
    for (int i = 0; i < 4; i++) begin
      reference::map_region(walk_space, walk_base[47:21] + 27'(i), 1'b0, 1'b1);
      pages[i] = {walk_base[47:21] + 27'(i), 9'd16};
    end
    activate(blocker_space, 6);
    activate(walk_space, 7);

    // fill the walk caches from the first region
    push(row(walk_space, 2'd3, 1'b0, pages[0]));
    wait_idle_without_fault("first page of the walked 1 GB");

    // translate the final page on walker 3 from the host cache's level 2 entry
    entry = reference::read_now(reference::guest_leaf_address(walk_space, pages[1]));
    host_root_line = reference::host_entry_address(machine, {entry[47:12], 12'd0}, 4);
    host_upper_line = reference::host_entry_address(machine, {entry[47:12], 12'd0}, 3);
    u_memory.watch_line(host_root_line);
    u_memory.watch_line(host_upper_line);
    walk_behind_held(blocker_space, blockers, 3, walk_space, pages[1]);
    report::info($sformatf("page on walker 3 read the host root line %0d times and the level 3 line %0d times",
                           u_memory.line_reads[host_root_line[47:6]], u_memory.line_reads[host_upper_line[47:6]]));
    if (u_memory.line_reads[host_root_line[47:6]] != 0 || u_memory.line_reads[host_upper_line[47:6]] != 0)
      report::fail("walker 3 walked from the host root past a cached level 2 entry");

    // walk a page on walker 5, then the next page of its region from walker 5's fills
    walk_behind_held(blocker_space, blockers + 36'd8, 5, walk_space, pages[2]);
    reads_before = u_memory.reads;
    push(row(walk_space, 2'd0, 1'b0, pages[2] + 36'd1));
    wait_idle_without_fault("next page of walker 5's page");
    report::info($sformatf("next page of walker 5's page: %0d table reads", u_memory.reads - reads_before));
    if (u_memory.reads - reads_before != 1)
      report::fail("the next page of walker 5's page read more than its guest leaf, so walker 5 filled no walk cache");

    // probe the guest cache on walker 8 at level 2 after a miss at level 1
    guest_upper_line = reference::guest_entry_address(walk_space, {pages[3], 12'd0}, 3, 1'b0);
    u_memory.watch_line(guest_upper_line);
    walk_behind_held(blocker_space, blockers + 36'd16, 8, walk_space, pages[3]);
    report::info($sformatf("page on walker 8 read its guest level 3 line %0d times",
                           u_memory.line_reads[guest_upper_line[47:6]]));
    if (u_memory.line_reads[guest_upper_line[47:6]] != 0)
      report::fail("walker 8 read a guest level 3 entry past a cached level 2 entry");
  endtask

  task automatic test_pages_2m();
    int space_a;
    int space_b;
    int space_c;
    logic [47:0] base;
    longint reads_before;
    int regions;
    descriptor_t d;
    logic [47:0] split;
    space_a = new_space(16'h0051, 16'h0001);
    space_b = new_space(16'h0051, 16'h0002);
    space_c = new_space(16'h0052, 16'h0001);
    regions = 12;
    base = 48'h0000_8000_0000;
    report::info("mapping 2 MB pages in both stages, and mixed sizes");
    for (int i = 0; i < regions; i++) reference::map_region(space_a, base[47:21] + 27'(i), 1'b1, 1'b1);
    for (int i = 0; i < 2; i++) reference::map_region(space_b, base[47:21] + 27'(i), 1'b0, 1'b1);
    reference::map_region(space_c, base[47:21], 1'b1, 1'b0);
    reference::map_region(space_c, base[47:21] + 27'd1, 1'b0, 1'b0);
    map_pages(space_a, 36'h0_0009_2000, 32);
    activate(space_a, 0);
    activate(space_b, 1);
    activate(space_c, 2);
    make_lead(3, 16'h005F, 48'h0000_9000_0000);
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;

    // first pass walks, rows of 16 KB at a stride of 2 MB + 4 KB
    report::info("first pass over 12 rows");
    push(reference::make_descriptor(base + 48'h800, space_a, 2'd0, 1'b0, 16384, regions, 64'h20_1000));
    wait_idle();
    for (int pass = 0; pass < 2; pass++) begin
      report::info(pass == 0 ? "second pass, same order" : "third pass, reverse order");
      if (pass == 0) d = reference::make_descriptor(base + 48'h800, space_a, 2'd1, 1'b0, 16384, regions, 64'h20_1000);
      else d = reference::make_descriptor(base + 48'h800 + 48'(64'h20_1000 * (regions - 1)), space_a, 2'd2, 1'b1,
                                          16384,
                               regions, -64'sh20_1000);
      expect_2m_rows(d, regions);
    end

    // one address, two ASIDs with different page sizes
    report::info("same address in two ASIDs of one VMID, 2 MB and 4 KB");
    for (int k = 0; k < 6; k++) begin
      push(reference::make_descriptor(base + 48'h3000, space_a, 2'(k % 4), 1'b0, 20000, 2, 64'h20_0000));
      push(reference::make_descriptor(base + 48'h3000, space_b, 2'((k + 1) % 4), 1'b1, 20000, 2, 64'h20_0000));
      push(reference::make_descriptor(base + 48'h3000, space_c, 2'((k + 2) % 4), 1'b0, 20000, 2, 64'h20_0000));
    end
    wait_idle();

    // DR-28: page split without invalidation, so its region stays held and spans of it cut at 2 MB split at the head
    report::info("DR-28: 2 MB page split into 4 KB pages without invalidation");
    fault_policy = POLICY_MANUAL;
    split = base + 48'(5 * 64'h20_0000) + 48'h7000;
    invalidate_space_page(CMD_INV_VMID, space_a);
    push(reference::make_descriptor(split, space_a, 2'd1, 1'b0, 64, 1, 0));
    wait_idle();
    reference::next_epoch();
    reference::map_region(space_a, split[47:21], 1'b0, 1'b1);

    // evict it with another 2 MB page of the same way 3 index, 512 MB away
    reference::map_region(space_a, split[47:21] + 27'h100, 1'b1, 1'b1);
    push(reference::make_descriptor(split + 48'h2000_0000, space_a, 2'd0, 1'b0, 64, 1, 0));
    wait_idle();
    for (int k = 0; k < 2; k++) begin
      logic [47:0] start;
      int split_index;
      start = k == 0 ? split + 48'h800 : split + 48'h3_0100;
      reads_before = u_memory.reads;
      split_index = u_scoreboard.expect_split(2'(2 + k), start, 8192);
      push_probed(reference::make_descriptor(start, space_a, 2'(2 + k), 1'(k), 8192, 1, 0));
      wait_idle_without_fault("span over a page split without invalidation");
      expect_pieces(split_index, 3, 0);
      report::info($sformatf("%0d table reads for the span and its lead", u_memory.reads - reads_before));
    end
    invalidate_space_page(CMD_INV_VMID, space_a);
    push(reference::make_descriptor(split + 48'h800, space_a, 2'd3, 1'b1, 8192, 1, 0));
    wait_idle();

    // DR-19: spans cut at 2 MB whose page was split into 4 KB pages leave as 4 KB pieces
    split = 48'h0000_B000_0000;
    check_split_retry(space_a, split);
    check_split_piece_faults(space_a, split + 48'h40_0000);
    check_split_first_piece(space_a, split + 48'h60_0000);
    for (int variant = 0; variant < 2; variant++)
      check_split_invalidation(space_a, split + 48'(64'h20_0000 * (4 + variant)), variant);
    for (int variant = 2; variant < 4; variant++)
      check_split_invalidation(space_a, split + 48'(64'h20_0000 * (14 + variant)), variant);
    check_split_long(space_a, split + 48'hC0_0000);
    check_split_piece_sharer(space_a, split + 48'hE0_0000);
    check_split_abort_busy(space_a, split + 48'h100_0000, 36'h0_0009_2000);
    check_split_host(space_a, split + 48'h140_0000);
    check_split_shared_cut(space_a, split + 48'h180_0000);
    check_split_resize(space_a, split + 48'h1A0_0000);
    check_walker_fills(space_a, split + 48'h1E0_0000);
    check_split_piece_held(space_a, split + 48'h200_0000, 36'h0_00B7_0000);
    check_walker_probes();
    fault_policy = POLICY_NONE;

    // cross a 2 MB boundary inside one run, with both 2 MB pages in the region table
    report::info("runs that cross 2 MB boundaries");
    push(reference::make_descriptor(base + 48'h100, space_a, 2'd3, 1'b0, 64, 4, 64'h20_0000));
    wait_idle();
    push(reference::make_descriptor(base + 48'h1F_F000, space_a, 2'd3, 1'b0, 64'h3000, 1, 0));
    push(reference::make_descriptor(base + 48'h1F_FF00, space_a, 2'd0, 1'b1, 64'h300, 3, 64'h20_0000));
    push(reference::make_descriptor(base + 48'h1F_E8DC, space_a, 2'd1, 1'b0, 5996, 2, 64'h20_0000));
    push(reference::make_descriptor(base + 48'h5F_F010, space_a, 2'd2, 1'b1, 4200, 1, 0));
    wait_idle();
    check_region_table();

    report::info($sformatf("%0d spans, %0d cut at 2 MB", u_scoreboard.spans, u_scoreboard.cut_2m_spans));
  endtask

  // Test: register port, faults, retry and abort

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] patterns [3];
    logic error;
    int id;
    report::info("register port responses");
    reg_read(REG_ID, data);
    check_id(data, "in the register test");

    // Write ID with zeros, ones and its own complement, each of which must end with ERROR and change no field
    patterns = '{32'h0, 32'hFFFF_FFFF, ~data};
    foreach (patterns[i]) begin
      reg_write(REG_ID, patterns[i], 1'b1);
      reg_read(REG_ID, again);
      check_id(again, $sformatf("after a write of %h", patterns[i]));
    end
    report::info($sformatf("ID %h unchanged by writes of 00000000, ffffffff and %h", data, ~data));
    reg_write(REG_STATUS, 32'h0, 1'b1);
    reg_write(REG_FAULT_INFO, 32'h0, 1'b1);
    reg_write(REG_FAULT_VA_LO, 32'h0, 1'b1);
    reg_write(REG_FAULT_VA_HI, 32'h0, 1'b1);
    reg_read(REG_CMD, data, 1'b1);
    reg_read(12'h008, data, 1'b1);
    reg_read(12'h040, data, 1'b1);
    reg_write(12'h024, 32'h0, 1'b1);
    reg_read(12'hFFC, data, 1'b1);
    reg_read(12'h011, data, 1'b1);
    id = u_ahb.issue(1'b0, REG_STATUS, 32'd0, 3'd0);
    u_ahb.wait_result(id, data, error);
    if (!error) report::fail("byte read of STATUS accepted");
    id = u_ahb.issue(1'b1, REG_ARG0, 32'hFFFF_FFFF, 3'd1);
    u_ahb.wait_result(id, data, error);
    if (!error) report::fail("halfword write of ARG0 accepted");
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_ARG0 + 12'(4 * i), 32'hA5C3_0000 + 32'(i * 32'h1111));
    end
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_ARG0 + 12'(4 * i), data);
      if (data != 32'hA5C3_0000 + 32'(i * 32'h1111)) report::fail($sformatf("ARG%0d reads %h", i, data));
    end
    expect_no_fault();

    // invalid opcodes start nothing
    for (int code = 0; code < 16; code++) begin
      if (code >= 1 && code <= 7) continue;
      reg_write(REG_CMD, 32'(code), 1'b1);
      reg_read(REG_STATUS, data);
      if (data[1]) report::fail($sformatf("opcode %0d set cmd_busy", code));
    end

    // a command while busy
    reg_write(REG_CMD, {28'd0, CMD_INV_ALL});
    reg_write(REG_CMD, {28'd0, CMD_INV_ALL}, 1'b1);
    commands_issued = commands_issued + 1;
    wait_not_busy();

    // retry and abort with no fault complete with no effect
    command(CMD_RETRY, 32'd0, 32'd0, 32'd0, 32'd0);
    command(CMD_ABORT, 32'd0, 32'd0, 32'd0, 32'd0);
    expect_no_fault();
  endtask

  task automatic test_faults();
    int space_a;
    int space_b;
    int space_x;
    int space_dup;
    logic [35:0] page;
    logic [47:0] address;
    record_t record;
    logic [35:0] pool;
    int seen;
    logic [63:0] entry;
    space_a = new_space(16'h0061, 16'h0001);
    space_b = new_space(16'h0061, 16'h0002);
    space_x = new_space(16'h0062, 16'h0005);
    space_dup = new_space(16'h0061, 16'h0001);
    pool = 36'h0_0100_0000;
    map_pages(space_a, pool, 96);
    map_pages(space_b, pool, 16);
    map_pages(space_x, pool, 8);
    map_pages(space_dup, pool, 8);
    activate(space_a, 4);
    activate(space_b, 5);
    sync_reference(reference::epoch);
    u_memory.latency_min = 12;
    u_memory.latency_max = 30;
    u_memory.reorder = 1'b1;
    fault_policy = POLICY_MANUAL;
    test_registers();

    // guest entry not present, then retry after mending
    report::info("guest leaf not present, retry");
    page = pool + 36'd1;
    address = reference::guest_leaf_address(space_a, page);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h0);
    push(reference::make_descriptor({page, 12'h100}, space_a, 2'd0, 1'b0, 64, 3, 512));
    push(row(space_a, 2'd1, 1'b1, page + 36'd1));
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page, 12'h100}, record);
    if (!record.pending || fault_irq !== 1'b1) report::fail("fault_irq low with a fault pending");
    hclocks(50);
    if (fault_irq !== 1'b1) report::fail("fault_irq fell before the fault was served");
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_PAGE, space_a, page);
    resolve(record, 1'b0);
    serve_until_idle(1'b0, seen);
    expect_no_fault();

    // guest level 2 entry not present, abort every fault
    report::info("guest level 2 entry not present, abort, then the same page faults again");
    page = pool + 36'h200;
    map_pages(space_a, page, 4);
    address = reference::guest_entry_address(space_a, {page, 12'd0}, 2, 1'b0);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h0);
    sync_reference(reference::epoch);
    push(reference::make_descriptor({page, 12'h000}, space_a, 2'd2, 1'b0, 64, 4, 1024));
    push(reference::make_descriptor({page + 36'd1, 12'h000}, space_a, 2'd3, 1'b1, 64, 2, 4096));
    serve_until_idle(1'b1, seen);
    if (seen < 2) report::fail($sformatf("%0d faults for two pages", seen));
    push(row(space_a, 2'd0, 1'b0, page, 8));
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page, 12'd8}, record);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_ASID, space_a);
    resolve(record, 1'b0);
    wait_idle();
    expect_no_fault();

    // host leaf of the final guest physical page not present
    report::info("host leaf not present, retry");
    page = pool + 36'd3;
    address = reference::host_leaf_address(space_a, page);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h0);
    push(row(space_a, 2'd1, 1'b0, page, 64, 200));
    expect_fault(FAULT_HOST_NOT_PRESENT, 2'd1, {page, 12'd64}, record);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_VMID, space_a);
    resolve(record, 1'b0);
    wait_idle();

    // host mapping of a guest table missing comes before the guest entry it locates
    report::info("host mapping of a guest level 1 table missing, guest leaf also not present");
    page = pool + 36'h400;
    map_pages(space_a, page, 2);
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h1, 64'h0);
    entry = reference::read_now(reference::guest_entry_address(space_a, {page, 12'd0}, 2, 1'b0));
    address = reference::host_entry_address(reference::spaces[space_a].machine, {entry[47:12], 12'd0}, 1);
    reference::set_entry_bits(address, 64'h1, 64'h0);
    push(row(space_a, 2'd2, 1'b1, page));
    expect_fault(FAULT_HOST_NOT_PRESENT, 2'd2, {page, 12'd0}, record);
    resolve(record, 1'b1);
    wait_idle();
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h1);
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_VMID, space_a);
    push(row(space_a, 2'd2, 1'b1, page));
    wait_idle();

    // host leaf missing outranks a permission fault
    report::info("host leaf missing on a read-only page written");
    page = pool + 36'd5;
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h6, 64'h2);
    address = reference::host_leaf_address(space_a, page);
    reference::set_entry_bits(address, 64'h1, 64'h0);
    push(row(space_a, 2'd3, 1'b1, page));
    expect_fault(FAULT_HOST_NOT_PRESENT, 2'd3, {page, 12'd0}, record);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_VMID, space_a);
    resolve(record, 1'b0);
    expect_fault(FAULT_PERMISSION, 2'd3, {page, 12'd0}, record);
    resolve(record, 1'b1);
    wait_idle();

    // bus error on the guest leaf line, before a missing host leaf later in the walk
    report::info("bus error on the guest leaf, retry after the error clears");
    page = pool + 36'h10;
    address = reference::guest_leaf_address(space_a, page);
    reference::next_epoch();
    reference::set_line_error(address, 1'b1);
    reference::set_entry_bits(reference::host_leaf_address(space_a, page), 64'h1, 64'h0);
    push(row(space_a, 2'd0, 1'b0, page, 128));
    expect_fault(FAULT_BUS_ERROR, 2'd0, {page, 12'd128}, record);
    reference::next_epoch();
    reference::set_line_error(address, 1'b0);
    resolve(record, 1'b0);
    expect_fault(FAULT_HOST_NOT_PRESENT, 2'd0, {page, 12'd128}, record);
    reference::next_epoch();
    reference::set_entry_bits(reference::host_leaf_address(space_a, page), 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_VMID, space_a);
    resolve(record, 1'b0);
    wait_idle();

    report::info("bus error on the host leaf, abort");
    page = pool + 36'h11;
    address = reference::host_leaf_address(space_a, page);
    reference::next_epoch();
    reference::set_line_error(address, 1'b1);
    push(row(space_a, 2'd1, 1'b1, page, 0, 3000));
    expect_fault(FAULT_BUS_ERROR, 2'd1, {page, 12'd0}, record);
    resolve(record, 1'b1);
    wait_idle();
    reference::next_epoch();
    reference::set_line_error(address, 1'b0);
    sync_reference(reference::epoch);

    // no context, then the context is written and the walk retried
    report::info("no context for the VMID and ASID, retry after SET_CONTEXT");
    push(row(space_x, 2'd2, 1'b0, pool + 36'd2));
    expect_fault(FAULT_NO_CONTEXT, 2'd2, {pool + 36'd2, 12'd0}, record);
    activate(space_x, 9);
    invalidate_space_page(CMD_INV_VMID, space_x);
    resolve(record, 1'b0);
    wait_idle();
    push(reference::make_descriptor({pool, 12'd0}, space_x, 2'd3, 1'b0, 64, 1, 0));
    push(reference::make_descriptor({pool, 12'd0}, space_x, 2'd3, 1'b0, 64, 1, 0));
    wait_idle();

    report::info("no context, abort");
    reference::next_epoch();
    set_context(9, space_x, 1'b0);
    invalidate_space_page(CMD_INV_VMID, space_x);
    push(row(space_x, 2'd3, 1'b1, pool + 36'd3));
    expect_fault(FAULT_NO_CONTEXT, 2'd3, {pool + 36'd3, 12'd0}, record);
    resolve(record, 1'b1);
    wait_idle();

    // lowest-numbered matching context wins
    report::info("two contexts with one VMID and ASID");
    set_context(2, space_dup);
    invalidate_space_page(CMD_INV_VMID, space_a);
    push(reference::make_descriptor({pool, 12'd0}, space_a, 2'd0, 1'b0, 64, 8, 4096));
    wait_idle();
    set_context(2, space_dup, 1'b0);
    invalidate_space_page(CMD_INV_VMID, space_a);
    push(reference::make_descriptor({pool, 12'd0}, space_a, 2'd1, 1'b0, 64, 8, 4096));
    wait_idle();

    // permission faults on merged read and write spans, both orders
    report::info("read then write on one read-only page, retry after making it writable");
    page = pool + 36'h20;
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h6, 64'h2);
    sync_reference(reference::epoch);
    push(reference::make_descriptor({page, 12'd0}, space_a, 2'd0, 1'b0, 64, 4, 256));
    push(reference::make_descriptor({page, 12'd64}, space_a, 2'd1, 1'b1, 64, 2, 256));
    push(reference::make_descriptor({page, 12'd128}, space_a, 2'd2, 1'b0, 64, 2, 256));
    expect_fault(FAULT_PERMISSION, 2'd1, {page, 12'd64}, record);
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h6, 64'h6);
    invalidate_space_page(CMD_INV_PAGE, space_a, page);
    resolve(record, 1'b0);
    serve_until_idle(1'b0, seen);

    report::info("write then read on one read-only page, abort every write");
    page = pool + 36'h21;
    reference::next_epoch();
    reference::set_entry_bits(reference::host_leaf_address(space_a, page), 64'h6, 64'h2);
    sync_reference(reference::epoch);
    push(reference::make_descriptor({page, 12'd0}, space_a, 2'd3, 1'b1, 64, 3, 256));
    push(reference::make_descriptor({page, 12'd32}, space_a, 2'd2, 1'b0, 64, 3, 256));
    serve_until_idle(1'b1, seen);
    if (seen != 3) report::fail($sformatf("%0d permission faults for three write spans", seen));

    report::info("DR-16: write hit on a read-only cached page, mended, invalidated and retried");
    page = pool + 36'h23;
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h6, 64'h2);
    sync_reference(reference::epoch);
    push(row(space_a, 2'd2, 1'b0, page));
    wait_idle();
    push(row(space_a, 2'd3, 1'b1, page, 64));
    expect_fault(FAULT_PERMISSION, 2'd3, {page, 12'd64}, record);
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h6, 64'h6);
    invalidate_space_page(CMD_INV_PAGE, space_a, page);
    resolve(record, 1'b0);
    wait_idle();

    report::info("read of a write-only page");
    page = pool + 36'h22;
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h6, 64'h4);
    sync_reference(reference::epoch);
    push(row(space_a, 2'd0, 1'b1, page));
    push(row(space_a, 2'd1, 1'b0, page, 64));
    expect_fault(FAULT_PERMISSION, 2'd1, {page, 12'd64}, record);
    resolve(record, 1'b1);
    wait_idle();
    expect_no_fault();
    check_permission_mix(space_a, pool + 36'h800);
    check_all_contexts();
    report::info($sformatf("%0d faults served", faults_seen));
  endtask

  // Read and write streams over pages of three kinds, whose walks end out of order while faults hold the head
  task automatic check_permission_mix(int space, logic [35:0] first);
    logic [1:0] guest_perm;
    logic [1:0] host_perm;
    descriptor_t streams [4];
    translation_t result;
    int denied;
    int seen;
    report::info("read and write streams over write-only, read-write and read-only pages, walks out of order");

    // Pick the kinds at random, so that walks ending one after another carry unrelated permissions
    for (int i = 0; i < 64; i++) begin
      case (reference::random_below(4))
        0: guest_perm = PERM_READ_WRITE;
        1: guest_perm = PERM_READ;
        default: guest_perm = PERM_WRITE;
      endcase
      host_perm = reference::random_chance(15) ? PERM_READ : PERM_READ_WRITE;
      void'(reference::map_page(space, first + 36'(i), guest_perm, host_perm));
    end
    sync_reference(reference::epoch);
    u_memory.latency_min = 5;
    u_memory.latency_max = 90;
    u_memory.reorder = 1'b1;
    streams[0] = reference::make_descriptor({first, 12'd0}, space, 2'd0, 1'b0, 64, 64, 4096);
    streams[1] = reference::make_descriptor({first + 36'd63, 12'd64}, space, 2'd1, 1'b1, 64, 64, -4096);
    streams[2] = reference::make_descriptor({first + 36'd1, 12'd128}, space, 2'd2, 1'b0, 64, 32, 8192);
    streams[3] = reference::make_descriptor({first + 36'd2, 12'd192}, space, 2'd3, 1'b1, 64, 13, 5 * 4096);

    // Count the spans whose own direction is denied, each a fault of its own
    denied = 0;
    foreach (streams[s]) begin
      for (int r = 0; r <= int'(streams[s].count1); r++) begin
        result = reference::translate(streams[s].vmid, streams[s].asid, reference::run_start(streams[s], r, 0, 0),
                                      reference::epoch);
        if (reference::span_fault(result, streams[s].write, 1'b0) != FAULT_NONE) denied = denied + 1;
      end
      push(streams[s]);
    end
    serve_until_idle(1'b1, seen);
    report::info($sformatf("%0d permission faults aborted", seen));
    if (seen != denied) report::fail($sformatf("%0d faults, expected %0d spans whose direction is denied", seen, denied));
    expect_no_fault();
  endtask

  // Write all 16 contexts in both orders and use each one, so that every entry holds its own VMID, ASID and roots
  task automatic check_all_contexts();
    int spaces [16];
    int index;
    logic [35:0] pages;
    logic [35:0] next_frame;
    report::info("all 16 contexts, written in both orders, each translating with its own roots");
    pages = 36'h0_0180_0000;
    fault_policy = POLICY_NONE;

    // Build each machine's tables on frames of its own, from a host root with bit 10 set
    // Each context drives its own term of the root select, so every context needs such a root.
    next_frame = reference::next_table_frame;
    for (int i = 0; i < 16; i++) begin
      reference::next_table_frame = 36'h2_0000_0400 + 36'(i) * 36'h800;
      spaces[i] = new_space(16'(16'h9E37 * (i + 1)), 16'(16'h7F4B * (i + 3)));
      map_pages(spaces[i], pages + 36'(16 * i), 2);
      if (!reference::space_context(spaces[i]).host_root[10])
        report::fail($sformatf("context %0d has a host root without bit 10", i));
    end
    reference::next_table_frame = next_frame;
    for (int order = 0; order < 2; order++) begin
      for (int k = 0; k < 16; k++) begin
        index = (order == 0) ? k : 15 - k;
        set_context(index, spaces[index]);
      end
      invalidate(CMD_INV_ALL);
      for (int i = 0; i < 16; i++) begin
        push(row(spaces[i], 2'(i % 4), 1'(i % 2), pages + 36'(16 * i + order), 64 * order));
      end
      wait_idle();
    end
    fault_policy = POLICY_MANUAL;
  endtask

  // Test: invalidation of each kind in mid-traffic

  // Invalidate a changed page with each command while another VMID misses, then check what each command kept
  task automatic invalidate_each_kind(int space_a, int space_b, int space_c, logic [35:0] busy_pages,
                                      logic [35:0] target, logic [35:0] kept);
    logic [3:0] kinds [4];
    logic [15:0] vmid;
    logic [15:0] asid;
    longint reads_before;
    report::info($sformatf("invalidations of VMID %h ASID %h page %h", vmid_of(space_a), asid_of(space_a),
                           target + 36'd1));
    kinds[0] = CMD_INV_ALL;
    kinds[1] = CMD_INV_VMID;
    kinds[2] = CMD_INV_ASID;
    kinds[3] = CMD_INV_PAGE;
    for (int k = 0; k < 4; k++) begin
      report::info($sformatf("invalidation opcode %0d with misses in flight", kinds[k]));

      // warm the target and the kept pages in both ASIDs
      push(reference::make_descriptor({target, 12'd0}, space_a, 2'd2, 1'b0, 64, 4, 4096));
      push(reference::make_descriptor({kept, 12'd0}, space_a, 2'd2, 1'b0, 64, 4, 4096));
      push(reference::make_descriptor({kept, 12'd0}, space_b, 2'd3, 1'b0, 64, 4, 4096));
      wait_idle();

      // change the target page of ASID 1 while no stream uses it
      reference::next_epoch();
      void'(reference::map_page(space_a, target + 36'd1));
      if (k == 1) begin
        reference::set_entry_bits(reference::host_leaf_address(space_a, target + 36'd2), 64'hFFFF_FFFF_F000,
                       {36'(reference::allocate_data_frame()), 12'd0});
      end

      // background misses on another VMID across the command
      push(reference::make_descriptor({busy_pages + 36'(k * 48), 12'd0}, space_c, 2'd0, 1'b0, 64, 48, 4096));
      push(reference::make_descriptor({busy_pages + 36'(k * 48), 12'd64}, space_c, 2'd1, 1'b1, 64, 48, 4096));
      clocks(150);
      vmid = vmid_of(space_a);
      asid = asid_of(space_a);
      invalidate(kinds[k], vmid, asid, target + 36'd1);

      // the changed mapping is used and kept entries still hit
      reads_before = u_memory.reads;
      push(reference::make_descriptor({target, 12'd0}, space_a, 2'd2, 1'b1, 64, 4, 4096));
      wait_idle();
      if (k >= 2) begin
        reads_before = u_memory.reads;
        push(reference::make_descriptor({kept, 12'd0}, space_b, 2'd3, 1'b0, 64, 4, 4096));
        wait_idle();
        if (u_memory.reads != reads_before)
          report::fail($sformatf("opcode %0d removed translations of another ASID: %0d reads", kinds[k],
                         u_memory.reads - reads_before));
      end
      if (k == 3) begin
        reads_before = u_memory.reads;
        push(reference::make_descriptor({kept, 12'd0}, space_a, 2'd3, 1'b0, 64, 4, 4096));
        wait_idle();
        if (u_memory.reads != reads_before)
          report::fail($sformatf("INV_PAGE removed other pages of its ASID: %0d reads",
                                 u_memory.reads - reads_before));
      end
    end
  endtask

  // Four pages 512 MB apart share their set in every way of the translation cache, so when all four hit,
  // each way holds one of them; remap all four and check that each command removes every copy
  task automatic check_sweep_every_way(int space, logic [35:0] first);
    logic [3:0] kinds [3];
    longint reads_before;
    logic [35:0] page;
    kinds[0] = CMD_INV_VMID;
    kinds[1] = CMD_INV_ASID;
    kinds[2] = CMD_INV_PAGE;
    report::info("four pages in one set of every translation cache way, remapped, then invalidated");
    for (int j = 0; j < 4; j++) void'(reference::map_page(space, first + 36'(j) * 36'h2_0000));
    sync_reference(reference::epoch);
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 4; j++) push(row(space, 2'(j), 1'b0, first + 36'(j) * 36'h2_0000, 64 * k));
      wait_idle();
      reads_before = u_memory.reads;
      for (int j = 0; j < 4; j++) push(row(space, 2'(3 - j), 1'b1, first + 36'(j) * 36'h2_0000, 64 * k + 8));
      wait_idle();
      if (u_memory.reads != reads_before)
        report::fail($sformatf("%0d table reads for four pages that fit in one set of four ways",
                               u_memory.reads - reads_before));

      // remap all four while no stream uses them
      reference::next_epoch();
      for (int j = 0; j < 4; j++) void'(reference::map_page(space, first + 36'(j) * 36'h2_0000));
      if (kinds[k] == CMD_INV_PAGE) begin
        for (int j = 0; j < 4; j++) begin
          page = first + 36'(j) * 36'h2_0000;
          invalidate(CMD_INV_PAGE, vmid_of(space), asid_of(space), page);
        end
      end else begin
        invalidate(kinds[k], vmid_of(space), asid_of(space));
      end
      for (int j = 0; j < 4; j++) push(row(space, 2'(j), 1'b0, first + 36'(j) * 36'h2_0000, 64 * k + 16));
      wait_idle();
    end
  endtask

  // After a command empties the region table, a run of the region is cut at 4 KB and its walk refills the table.
  // A run probed after that is cut at 2 MB on every stream, and a run of another context at 4 KB.
  task automatic check_region_refill(int space, int other_asid, int other_vmid, logic [47:0] region);
    logic [47:0] first;
    int order [6];
    int other;
    report::info("region table emptied by a command, refilled by a walk on one stream, probed from every stream");
    order = '{3, 2, 1, 1, 2, 3};
    for (int k = 0; k < 4; k++) begin
      first = region + 48'(64'h4_0000 * k);
      report::info($sformatf("region table: command, then the region walked on stream %0d", k));
      invalidate_space_page(CMD_INV_VMID, space);
      expect_probed_cut(reference::make_descriptor(first + 48'h800, space, 2'(k), 1'b0, 30720, 1, 0), 1'b0,
                        "region not held after the command");
      for (int i = 0; i < 6; i++) begin
        expect_probed_cut(reference::make_descriptor(first + 48'(64'h8000 * (i + 1) + 64'h800), space,
                                                     2'(k + order[i]), 1'(i % 2), 30720, 1, 0),
                          1'b1, $sformatf("region refilled by a walk on stream %0d", k));
      end

      // the same region of another ASID or VMID is not held
      other = (k % 2 == 0) ? other_asid : other_vmid;
      expect_probed_cut(reference::make_descriptor(first + 48'h800, other, 2'(k + 2), 1'b1, 30720, 1, 0), 1'b0,
                        $sformatf("region of VMID %h ASID %h held for another context", vmid_of(other),
                                  asid_of(other)));
    end
  endtask

  task automatic test_invalidation();
    int space_a;
    int space_b;
    int space_c;
    logic [35:0] busy_pages;
    logic [35:0] target;
    logic [35:0] kept;
    logic [3:0] kinds [4];
    int spaces [3];
    space_a = new_space(16'h0071, 16'h0001);
    space_b = new_space(16'h0071, 16'h0002);
    space_c = new_space(16'h0072, 16'h0001);
    busy_pages = 36'h0_0300_0000;
    target = 36'h0_0400_00F0;
    kept = 36'h0_0400_40F8;
    map_pages(space_c, busy_pages, 200);
    map_pages(space_a, target, 4);
    map_pages(space_b, target, 4);
    map_pages(space_a, kept, 4);
    map_pages(space_b, kept, 4);
    activate(space_a, 0);
    activate(space_b, 1);
    activate(space_c, 2);
    sync_reference(reference::epoch);
    u_memory.latency_min = 30;
    u_memory.latency_max = 90;
    u_memory.reorder = 1'b1;
    kinds[0] = CMD_INV_ALL;
    kinds[1] = CMD_INV_VMID;
    kinds[2] = CMD_INV_ASID;
    kinds[3] = CMD_INV_PAGE;
    invalidate_each_kind(space_a, space_b, space_c, busy_pages, target, kept);

    check_sweep_every_way(space_a, 36'h0_0500_0123);

    // Repeat with VMID, ASID and page bits set where the first contexts have them clear and the reverse, so
    // that every compared bit of a command is seen at both values
    for (int variant = 0; variant < 2; variant++) begin
      spaces[0] = new_space(variant ? 16'h5A3C : 16'hA5C3, variant ? 16'hC3A5 : 16'h3C5A);
      spaces[1] = new_space(variant ? 16'h5A3C : 16'hA5C3, variant ? 16'h3C5A : 16'hC3A5);
      spaces[2] = new_space(variant ? 16'hA5C3 : 16'h5A3C, 16'h0101);
      target = variant ? 36'hA_5C33_C5A0 : ~36'h0_0400_00F0;
      kept = variant ? 36'h5_A3CC_3A50 : ~36'h0_0400_40F8;
      map_pages(spaces[2], busy_pages, 200);
      for (int i = 0; i < 2; i++) begin
        map_pages(spaces[i], target, 4);
        map_pages(spaces[i], kept, 4);
      end
      for (int i = 0; i < 3; i++) set_context(3 + 3 * variant + i, spaces[i]);
      sync_reference(reference::epoch);
      invalidate_each_kind(spaces[0], spaces[1], spaces[2], busy_pages, target, kept);
    end

    // DR-15: host remap under two guest pages, INV_PAGE of one, then INV_VMID for the other
    report::info("DR-15: host mapping changed under two guest pages");
    begin
      logic [35:0] first;
      logic [35:0] second;
      logic [63:0] leaf;
      first = 36'h0_0400_0200;
      second = first + 36'd1;
      map_pages(space_a, first, 2);
      leaf = reference::read_now(reference::guest_leaf_address(space_a, first));
      reference::next_epoch();
      reference::map_guest_page(space_a, second, leaf[47:12], 2'b11);
      invalidate_space_page(CMD_INV_PAGE, space_a, second);
      push(row(space_a, 2'd0, 1'b0, first));
      push(row(space_a, 2'd1, 1'b0, second));
      wait_idle();
      reference::next_epoch();
      reference::set_entry_bits(reference::host_leaf_address(space_a, first), 64'hFFFF_FFFF_F000,
                                {36'(reference::allocate_data_frame()), 12'd0});
      invalidate_space_page(CMD_INV_PAGE, space_a, first);
      push(row(space_a, 2'd2, 1'b1, first, 64));
      wait_idle();
      invalidate_space_page(CMD_INV_VMID, space_a);
      push(row(space_a, 2'd3, 1'b1, second, 64));
      wait_idle();
    end

    // invalidation against a walk in flight for the changed page
    report::info("invalidation while the changed page's own walk is in flight");
    for (int k = 0; k < 4; k++) begin
      logic [47:0] line;
      target = 36'h0_0400_0100 + 36'(k * 8);
      map_pages(space_a, target, 1);
      sync_reference(reference::epoch);
      line = reference::host_leaf_address(space_a, target);
      u_memory.hold_line(line);
      push(row(space_a, 2'd0, 1'b0, target));
      while (!u_memory.is_pending(line)) clocks(1);
      reference::next_epoch();
      void'(reference::map_page(space_a, target));
      fork
        invalidate(kinds[k], vmid_of(space_a), asid_of(space_a), target);
        begin
          clocks(k * 130);
          u_memory.release_line(line);
        end
      join
      wait_idle();
      push(row(space_a, 2'd2, 1'b0, target, 128));
      wait_idle();
    end

    // region table refilled after each command and probed from every stream
    begin
      int spaces_r [3];
      spaces_r[0] = new_space(16'h0073, 16'h0001);
      spaces_r[1] = new_space(16'h0073, 16'h0002);
      spaces_r[2] = new_space(16'h0074, 16'h0001);
      for (int i = 0; i < 3; i++) begin
        reference::map_region(spaces_r[i], 27'h600, 1'b1, 1'b1);
        set_context(10 + i, spaces_r[i]);
      end
      make_lead(13, 16'h0075, 48'h0000_C100_0000);
      check_region_refill(spaces_r[0], spaces_r[1], spaces_r[2], {27'h600, 21'd0});
    end
  endtask

  // Test: walk caches

  // Fill both ways of one guest-cache set, then walk a page that needs the entry filled first. The set of a
  // level 2 entry is indexed by VA[28:21] mixed with the VMID, ASID and level, so two pages 512 MB apart
  // under one level 3 entry put their level 2 entries into the same set.
  task automatic check_guest_cache_ways();
    int space;
    logic [35:0] first;
    logic [35:0] second;
    logic [35:0] third;
    logic [47:0] upper;
    logic [47:0] leaf;
    longint upper_reads;
    longint leaf_reads;
    report::info("guest cache: two level 2 entries in one set, then a walk that needs the older one");
    space = new_space(16'h00E1, 16'h0003);
    first = 36'h0_0800_0000;
    second = first + 36'h2_0000;
    third = first + 36'd1;
    void'(reference::map_page(space, first));
    void'(reference::map_page(space, second));
    void'(reference::map_page(space, third));
    activate(space, 12);
    sync_reference(reference::epoch);

    // start from empty walk caches, then walk the two pages that share the set
    invalidate(CMD_INV_ALL);
    push(row(space, 2'd0, 1'b0, first));
    wait_idle();
    push(row(space, 2'd1, 1'b0, second));
    wait_idle();

    // the third page shares the first page's level 1 table, so it reads only its guest leaf
    upper = reference::guest_entry_address(space, {third, 12'd0}, 2, 1'b0);
    leaf = reference::guest_leaf_address(space, third);
    u_memory.watch_line(upper);
    u_memory.watch_line(leaf);
    push(row(space, 2'd2, 1'b0, third));
    wait_idle();
    upper_reads = u_memory.line_reads[upper[47:6]];
    leaf_reads = u_memory.line_reads[leaf[47:6]];
    report::info($sformatf("third page read its level 2 entry %0d times and its leaf %0d times", upper_reads,
                           leaf_reads));
    if (upper_reads != 0 || leaf_reads != 1)
      report::fail("the guest cache lost the older of two level 2 entries in one set");
  endtask

  task automatic test_walk_caches();
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    u_memory.reorder = 1'b0;
    check_guest_cache_ways();
    check_guest_cache_inv_all();
    check_nested_tlb_ways();
  endtask

  // Walk a page, invalidate all with a command VMID of 0, and expect the next walk to read its guest level 2 entry
  task automatic check_guest_cache_inv_all();
    int space;
    logic [35:0] page;
    logic [47:0] upper;
    longint upper_reads;
    report::info("guest cache: entries of VMID 00E2 cleared by an invalidation of all entries");
    space = new_space(16'h00E2, 16'h0004);
    page = 36'h0_0840_0000;
    void'(reference::map_page(space, page));
    activate(space, 13);
    sync_reference(reference::epoch);
    push(row(space, 2'd0, 1'b0, page));
    wait_idle();
    invalidate(CMD_INV_ALL);
    upper = reference::guest_entry_address(space, {page, 12'd0}, 2, 1'b0);
    u_memory.watch_line(upper);
    push(row(space, 2'd1, 1'b0, page, 64));
    wait_idle();
    upper_reads = u_memory.line_reads[upper[47:6]];
    report::info($sformatf("page read its level 2 entry %0d times after the invalidation", upper_reads));
    if (upper_reads == 0) report::fail("the guest cache kept an entry through an invalidation of all entries");
  endtask

  // Fill one nested TLB set with five 4 KB guest physical pages in turn, then translate the fourth again from
  // another guest page. The way 0 set of a 4 KB entry is indexed by its guest physical page bits 7:0 and the way 1
  // set by bits 16:9, each mixed with the VMID, so pages 512 MB apart share both sets. With both ways valid the
  // victim alternates between the ways, so the two newest entries of a set are both kept.
  task automatic check_nested_tlb_ways();
    int space;
    int machine;
    logic [35:0] first;
    logic [35:0] guest_pages [5];
    logic [35:0] again;
    logic [47:0] host_leaf;
    longint leaf_reads;
    report::info("nested TLB: five guest physical pages in one set, then the fourth again");
    space = new_space(16'h00E3, 16'h0005);
    machine = reference::spaces[space].machine;
    first = 36'h0_0880_0000;
    for (int k = 0; k < 5; k++) begin
      guest_pages[k] = 36'h0_2000_0080 + 36'(k) * 36'h2_0000;
      reference::host_map(reference::machines[machine].host_root, guest_pages[k], reference::allocate_data_frame(),
                          2'b11, 1'b0);
      reference::map_guest_page(space, first + 36'(k), guest_pages[k], 2'b11);
    end
    again = first + 36'd8;
    reference::map_guest_page(space, again, guest_pages[3], 2'b11);
    activate(space, 14);
    sync_reference(reference::epoch);

    // start from empty walk caches and walk the five pages one after another
    invalidate(CMD_INV_ALL);
    for (int k = 0; k < 5; k++) begin
      push(row(space, 2'(k % 4), 1'b0, first + 36'(k)));
      wait_idle();
    end

    // translate the fourth guest physical page again, which must hit in the nested TLB
    host_leaf = reference::host_entry_address(machine, {guest_pages[3], 12'd0}, 1);
    u_memory.watch_line(host_leaf);
    push(row(space, 2'd0, 1'b0, again));
    wait_idle();
    leaf_reads = u_memory.line_reads[host_leaf[47:6]];
    report::info($sformatf("fourth guest physical page read its host leaf %0d times", leaf_reads));
    if (leaf_reads != 0) report::fail("the nested TLB lost the newer of its two entries of one set");
  endtask

  // Test: each reset alone in mid-traffic

  task automatic background_traffic(int space, logic [35:0] pages, int rows);
    for (int s = 0; s < 4; s++) begin
      push(reference::make_descriptor({pages + 36'(s * 64), 12'(s * 128)}, space, 2'(s), 1'(s % 2), 200, rows,
                                      4096 + 64));
    end
  endtask

  // A command written right after hresetn, while the core still runs the one written before it, must still
  // take effect before cmd_busy falls
  task automatic check_command_after_hresetn(int space_a, int space_b, logic [35:0] page);
    logic [31:0] status;
    report::info("hresetn during an invalidation, then an invalidation of a cached page");
    for (int k = 0; k < 3; k++) begin
      push(row(space_b, 2'(k), 1'b0, page + 36'(k)));
      wait_idle();
      invalidate(CMD_INV_PAGE, vmid_of(space_a), asid_of(space_a), page + 36'd20, 1'b0);
      hclocks(2 + 6 * k);
      @(posedge hclk);
      #0.05;
      hresetn = 1'b0;
      hclocks(3);
      @(posedge hclk);
      #0.05;
      hresetn = 1'b1;

      // remap the cached page while no stream uses it, then invalidate it
      reference::next_epoch();
      void'(reference::map_page(space_b, page + 36'(k)));
      invalidate(CMD_INV_PAGE, vmid_of(space_b), asid_of(space_b), page + 36'(k));
      read_status(status);
      if (status[1]) report::fail("cmd_busy high after the command completed");
      push(row(space_b, 2'(k + 1), 1'b1, page + 36'(k), 64));
      wait_idle();
    end
  endtask

  task automatic test_resets();
    int space_a;
    int space_b;
    logic [35:0] pages;
    logic [31:0] data;
    logic [31:0] status;
    record_t record;
    record_t again;
    logic [47:0] address;
    longint spans_before;
    int id;
    logic error;
    space_a = new_space(16'h0081, 16'h0001);
    space_b = new_space(16'h0082, 16'h0003);
    pages = 36'h0_0500_0000;
    map_pages(space_a, pages, 700);
    map_pages(space_b, pages, 700);
    activate(space_a, 3);
    activate(space_b, 6);
    sync_reference(reference::epoch);
    u_memory.latency_min = 20;
    u_memory.latency_max = 50;
    u_memory.reorder = 1'b1;

    // core reset alone
    report::info("rst_n alone in mid-traffic, with a command in progress");
    fault_policy = POLICY_CONTEXT;
    background_traffic(space_a, pages, 60);
    clocks(400);
    command(CMD_INV_ALL, 32'd0, 32'd0, 32'd0, 32'd0, 1'b0, 1'b0);
    clocks(30);
    spans_before = u_scoreboard.spans;
    contexts_ready = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    commands_issued = 0;
    reference::next_epoch();
    reference::clear_contexts();
    u_memory.clear();
    fork
      tap_check_idcode(2);
      begin
        hclocks(12);
        read_status(status);
        if (status[0] || status[1]) report::fail($sformatf("STATUS %h during the core reset", status));
        reg_read(REG_ID, data);
        check_id(data, "during the core reset");
        reg_write(REG_ARG2, 32'h1234_5678);
        reg_read(REG_ARG2, data);
        if (data != 32'h1234_5678) report::fail("ARG2 lost during the core reset");
        reg_write(REG_CMD, {28'd0, CMD_INV_ALL}, 1'b1);
        reg_read(REG_FAULT_INFO, data, 1'b1);
        reg_read(REG_FAULT_VA_LO, data, 1'b1);
        reg_read(REG_FAULT_VA_HI, data, 1'b1);
      end
    join
    push(row(space_a, 2'd2, 1'b0, pages + 36'd1, 512));
    push(reference::make_descriptor({pages + 36'd2, 12'd0}, space_b, 2'd3, 1'b1, 64, 20, 4096));
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.2;
    if (desc_valid !== 1'b1) report::fail("descriptor not presented in the first cycle after rst_n rose");
    restore_contexts();
    background_traffic(space_b, pages + 36'd100, 20);
    wait_idle();
    fault_policy = POLICY_MANUAL;
    expect_no_fault();

    // register port reset alone
    report::info("hresetn alone in mid-traffic");
    background_traffic(space_a, pages + 36'd300, 50);
    for (int i = 0; i < 4; i++) reg_write(REG_ARG0 + 12'(4 * i), 32'hFEED_0000 + 32'(i));
    clocks(300);
    spans_before = u_scoreboard.spans;
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    hclocks(3);
    @(posedge hclk);
    #0.05;
    id = u_ahb.issue(1'b1, REG_ARG1, 32'hC0DE_0001);
    hresetn = 1'b1;
    u_ahb.wait_result(id, data, error);
    if (error) report::fail("first write after hresetn rose ended with ERROR");
    reg_read(REG_ARG1, data);
    if (data != 32'hC0DE_0001) report::fail($sformatf("first write after hresetn lost: ARG1 %h", data));
    reg_read(REG_ARG0, data);
    if (data != 32'd0) report::fail("ARG0 not cleared by hresetn");
    reg_read(REG_ARG3, data);
    if (data != 32'd0) report::fail("ARG3 not cleared by hresetn");
    reg_read(REG_ID, data);
    check_id(data, "after hresetn");
    read_status(status);
    if (!status[0] || status[1]) report::fail($sformatf("STATUS %h after hresetn", status));
    wait_idle();
    if (u_scoreboard.spans == spans_before) report::fail("no spans left after hresetn");

    report::info("hresetn during a command");
    background_traffic(space_a, pages + 36'd420, 20);
    command(CMD_INV_VMID, {16'd0, vmid_of(space_b)}, 32'd0, 32'd0, 32'd0, 1'b0, 1'b0);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    hclocks(2);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    read_status(status);
    if (status[1]) report::fail("cmd_busy set after hresetn");
    wait_idle();
    clocks(600);
    sync_reference(reference::epoch);
    check_command_after_hresetn(space_a, space_b, pages + 36'd650);

    // register port reset with a fault pending
    report::info("hresetn with a fault pending");
    address = reference::guest_leaf_address(space_a, pages + 36'd7);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h0);
    push(row(space_a, 2'd1, 1'b0, pages + 36'd7, 8));
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd1, {pages + 36'd7, 12'd8}, record);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    hclocks(4);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    hclocks(8);
    if (fault_irq !== 1'b1) report::fail("fault_irq did not return after hresetn");
    read_record(again);
    if (again != record) report::fail($sformatf("record after hresetn %s, before %s", show(again), show(record)));
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_PAGE, space_a, pages + 36'd7);
    resolve(record, 1'b0);
    wait_idle();
    expect_no_fault();

    // register port reset after odd and even command counts, with a second fault waiting
    for (int parity = 1; parity >= 0; parity--) begin
      logic [35:0] first;
      logic [47:0] first_leaf;
      logic [47:0] second_leaf;
      longint watch;
      report::info($sformatf("hresetn after an %s number of commands, a faulted span waiting",
                             parity ? "odd" : "even"));
      first = pages + 36'(20 + 4 * parity);
      first_leaf = reference::guest_leaf_address(space_a, first);
      second_leaf = reference::guest_leaf_address(space_a, first + 36'd1);
      reference::next_epoch();
      reference::set_entry_bits(first_leaf, 64'h1, 64'h0);
      reference::set_entry_bits(second_leaf, 64'h1, 64'h0);
      sync_reference(reference::epoch);
      push(row(space_a, 2'd0, 1'b0, first));
      push(row(space_a, 2'd1, 1'b1, first + 36'd1));
      expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {first, 12'd0}, record);
      if ((commands_issued % 2) == parity) invalidate(CMD_INV_VMID, 16'hFFF0);
      resolve(record, 1'b1);
      if ((commands_issued % 2) != parity) report::fail("command count parity");
      expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd1, {first + 36'd1, 12'd0}, record);
      @(posedge hclk);
      #0.05;
      hresetn = 1'b0;
      hclocks(3);
      @(posedge hclk);
      #0.05;
      hresetn = 1'b1;
      hclocks(8);
      watch = cycle;
      while (cycle - watch < 2000) begin
        @(negedge hclk);
        if (fault_irq !== 1'b1) begin
          report::fail("fault_irq fell after hresetn with no command");
          break;
        end
      end
      read_record(again);
      if (again != record) report::fail($sformatf("record after hresetn %s, before %s", show(again), show(record)));
      reference::next_epoch();
      reference::set_entry_bits(first_leaf, 64'h1, 64'h1);
      reference::set_entry_bits(second_leaf, 64'h1, 64'h1);
      invalidate_space_page(CMD_INV_ASID, space_a);
      resolve(record, 1'b0);
      wait_idle();
      expect_no_fault();
    end

    // test reset alone
    report::info("trst_n alone in mid-traffic, IDCODE right after");
    background_traffic(space_b, pages + 36'd200, 40);
    tap_instruction(IR_BYPASS);
    clocks(200);
    @(posedge tck);
    #1.0;
    trst_n = 1'b0;
    #12.0;
    @(posedge tck);
    #1.0;
    trst_n = 1'b1;
    u_tap.idle_from_reset();
    tap_check_idcode(3);
    wait_idle();
    fault_policy = POLICY_NONE;
  endtask

  // Test: memory BIST over the TAP

  task automatic test_mbist();
    int space;
    logic [35:0] pages;
    descriptor_t d;
    longint reads_before;
    logic [63:0] captured;
    space = new_space(16'h0091, 16'h0001);
    pages = 36'h0_0600_0000;
    map_pages(space, pages, 80);
    activate(space, 0);
    sync_reference(reference::epoch);
    u_memory.latency_min = 10;
    u_memory.latency_max = 30;

    report::info("TAP instructions");
    tap_instruction(IR_IDCODE);
    tap_check_idcode(4);
    tap_instruction(IR_BYPASS);
    u_tap.shift_dr(8, 64'hA5, captured);
    if (captured[7:0] != 8'h4A) report::fail($sformatf("BYPASS shifted %h for A5", captured[7:0]));
    tap_instruction(4'b0110);
    u_tap.shift_dr(4, 64'hF, captured);
    if (captured[3:0] != 4'b1110) report::fail($sformatf("unused instruction shifted %b", captured[3:0]));
    u_tap.reset_by_tms();
    tap_check_idcode(5);

    report::info("warm traffic before BIST");
    push(reference::make_descriptor({pages, 12'd0}, space, 2'd0, 1'b0, 64, 64, 4096));
    push(reference::make_descriptor({pages, 12'd64}, space, 2'd1, 1'b1, 64, 64, 4096));
    wait_idle();

    report::info("BIST on every macro, a descriptor waiting");
    d = reference::make_descriptor({pages, 12'd128}, space, 2'd2, 1'b0, 64, 64, 4096);
    reads_before = u_memory.reads;
    mbist_run(20'h0, 1'b1, d);
    wait_idle();
    if (u_memory.reads == reads_before) report::fail("cached translations survived BIST");

    // one stuck bit in each macro in turn, at spread addresses and bits, each reported by its own fail bit
    for (int m = 0; m < 20; m++) begin
      report::info($sformatf("BIST with a stuck bit in %s", MBIST_MACROS[m]));
      ptw_macro_fault_pkg::stuck_instance = {MBIST_MACROS[m], ".u_macro"};
      ptw_macro_fault_pkg::stuck_address = (m * 37 + 5) % (m >= 16 ? 128 : 256);
      ptw_macro_fault_pkg::stuck_bit = (m * 29 + 3) % 64;
      ptw_macro_fault_pkg::stuck_value = 1'(m % 2);
      mbist_run(20'h1 << m, 1'b0, d);
    end

    // Every macro is named u_macro inside its wrapper, so one setting puts the stuck bit in all 20, and
    // eight runs walk it through the eight bytes of the word
    for (int b = 0; b < 8; b++) begin
      report::info($sformatf("BIST with a stuck bit in byte %0d of every macro", b));
      ptw_macro_fault_pkg::stuck_instance = "u_macro";
      ptw_macro_fault_pkg::stuck_address = 127 - 17 * b;
      ptw_macro_fault_pkg::stuck_bit = 8 * b + (b * 3 + 1) % 8;
      ptw_macro_fault_pkg::stuck_value = 1'(b % 2);
      mbist_run('1, 1'b0, d);
    end

    report::info("trst_n during BIST ends it and clears the result");
    ptw_macro_fault_pkg::stuck_instance = "";
    mbist_start();
    @(posedge tck);
    #1.0;
    trst_n = 1'b0;
    #12.0;
    trst_n = 1'b1;
    u_tap.idle_from_reset();
    tap_check_idcode(6);
    tap_instruction(IR_MBIST_STATUS);
    shift_dr(42, 64'd0, captured);
    if (captured[41:0] != 42'd0) report::fail($sformatf("MBIST status %h after trst_n during BIST", captured[41:0]));
    push(reference::make_descriptor({pages, 12'd320}, space, 2'd0, 1'b1, 64, 80, 4096));
    wait_idle();

    report::info("rst_n during BIST ends it and clears the result");
    mbist_start();
    @(negedge clk);
    rst_n = 1'b0;
    reference::next_epoch();
    reference::clear_contexts();
    clocks(30);
    rst_n = 1'b1;
    restore_contexts();
    shift_dr(42, 64'd0, captured);
    if (captured[41:0] != 42'd0) report::fail($sformatf("MBIST status %h after rst_n during BIST", captured[41:0]));
    push(reference::make_descriptor({pages, 12'd384}, space, 2'd1, 1'b0, 64, 80, 4096));
    wait_idle();

    report::info("BIST with the fault removed");
    mbist_run(20'h0, 1'b0, d);
    push(reference::make_descriptor({pages, 12'd256}, space, 2'd3, 1'b1, 64, 80, 4096));
    wait_idle();
    check_mbist_length(d);
  endtask

  // Time BIST on an idle block by the cycles that desc_ready stays low
  // March C- makes ten passes over 256 addresses in the largest groups, and the start, the compare
  // pipeline and the clearing add a few cycles more.
  task automatic check_mbist_length(descriptor_t d);
    longint fall;
    longint rise;
    fall = -1;
    rise = -1;
    report::info("BIST length while the block is idle");
    fork
      begin
        while (desc_ready !== 1'b0) @(posedge clk);
        fall = cycle;
        while (desc_ready !== 1'b1) @(posedge clk);
        rise = cycle;
      end
    join_none
    mbist_run(20'h0, 1'b0, d);
    clocks(20);
    if (fall < 0 || rise < 0) begin
      report::fail("desc_ready did not fall and rise again around BIST");
    end else begin
      report::info($sformatf("desc_ready low for %0d clk cycles of BIST", rise - fall));
      if (rise - fall < 2560 || rise - fall > 2560 + MBIST_EXTRA_CYCLES)
        report::fail($sformatf("BIST took %0d clk cycles, expected 2560 to %0d", rise - fall,
                               2560 + MBIST_EXTRA_CYCLES));
    end
  endtask

  // Test: directed cases of the design review

  // Fill the queue behind a fault with misses on many pages
  task automatic flood(int space, logic [35:0] pages, int count);
    for (int s = 1; s < 4; s++) begin
      push(reference::make_descriptor({pages + 36'(s * count), 12'd0}, space, 2'(s), 1'b0, 64, count, 4096));
    end
  endtask

  task automatic test_review();
    int space_a;
    int space_b;
    int cold;
    logic [35:0] warm;
    logic [35:0] page;
    logic [47:0] line;
    logic [47:0] address;
    record_t record;
    longint spans_before;
    longint accepted;
    int faults;
    space_a = new_space(16'h00A1, 16'h0001);
    space_b = new_space(16'h00A1, 16'h0002);
    warm = 36'h0_0700_0000;
    map_pages(space_a, warm, 1024);
    map_pages(space_b, warm, 64);
    activate(space_a, 0);
    activate(space_b, 1);
    sync_reference(reference::epoch);
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    fault_policy = POLICY_MANUAL;
    push(reference::make_descriptor({warm, 12'd0}, space_a, 2'd0, 1'b0, 64, 4, 4096));
    wait_idle();

    // DR-2: attach around the completion of the walk
    report::info("DR-2: second span of a page attaches around its walk's completion");
    for (int offset = -12; offset <= 16; offset++) begin
      page = warm + 36'(8 + (offset + 12));
      line = reference::host_leaf_address(space_a, page);
      u_memory.hold_line(line);
      span_stall = 1'b1;
      push(row(space_a, 2'd0, 1'b0, page));
      while (!u_memory.is_pending(line)) clocks(1);
      clocks(4);
      accepted = u_descriptors.accepted;
      if (offset < 0) begin
        u_memory.release_line(line);
        clocks(-offset);
        push(row(space_a, 2'd1, 1'b1, page, 256));
      end else begin
        push(row(space_a, 2'd1, 1'b1, page, 256));
        wait_accepted(accepted + 1);
        clocks(offset);
        u_memory.release_line(line);
      end
      clocks(40);
      span_stall = 1'b0;
      wait_idle();
    end

    // DR-3: a two-read walk finishes behind a long walk
    report::info("DR-3: short walk behind a long walk");
    for (int k = 0; k < 3; k++) begin
      cold = new_space(16'(16'h00B0 + k), 16'h0001);
      map_pages(cold, 36'h0_0800_0000 + 36'(k), 1);
      activate(cold, 4 + k);
      sync_reference(reference::epoch);
      u_memory.latency_min = 20;
      u_memory.latency_max = 20;
      push(row(cold, 2'd0, 1'b0, 36'h0_0800_0000 + 36'(k)));
      push(row(space_a, 2'd0, 1'b1, warm + 36'(100 + k)));
      push(row(space_a, 2'd1, 1'b0, warm + 36'(110 + k)));
      push(reference::make_descriptor({warm + 36'(200 + 64 * k), 12'd0}, space_a, 2'd2, 1'b0, 64, 40, 4096));
      wait_idle();
    end

    // DR-5: fault at the head with every walker held, then invalidation and retry
    report::info("DR-5: fault at the head, walkers held, invalidation, retry");
    u_memory.latency_min = 5;
    u_memory.latency_max = 40;
    u_memory.reorder = 1'b1;
    page = warm + 36'd400;
    address = reference::guest_leaf_address(space_a, page);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h0);
    sync_reference(reference::epoch);
    push(row(space_a, 2'd0, 1'b0, page));
    flood(space_a, warm + 36'd420, 50);
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page, 12'd0}, record);
    clocks(3000);
    spans_before = u_scoreboard.spans;
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_VMID, space_a);
    if (u_scoreboard.spans != spans_before) report::fail("spans left past a pending fault");
    resolve(record, 1'b0);
    wait_idle();

    // DR-7: a walk started during an invalidation must not fill an old translation
    report::info("DR-7: page changed while its walk is in flight, invalidation, then use");
    for (int k = 0; k < 6; k++) begin
      page = warm + 36'(620 + k);
      line = reference::host_leaf_address(space_a, page);
      u_memory.hold_line(line);
      push(row(space_a, 2'd0, 1'b0, page));
      while (!u_memory.is_pending(line)) clocks(1);
      reference::next_epoch();
      void'(reference::map_page(space_a, page));
      fork
        begin
          invalidate(CMD_INV_PAGE, vmid_of(space_a), asid_of(space_a), page);
          if (k == 5) push(row(space_a, 2'd1, 1'b0, page, 64));
        end
        begin
          clocks(k * 90);
          u_memory.release_line(line);
        end
      join
      wait_idle();
      push(row(space_a, 2'd2, 1'b1, page, 128));
      wait_idle();
    end
    report::info("DR-7: invalidation accepted while spans are in the lookup pipeline");
    for (int k = 0; k < 12; k++) begin
      page = warm + 36'(630 + k);
      push(row(space_a, 2'd3, 1'b0, page));
      wait_idle();
      reference::next_epoch();
      void'(reference::map_page(space_a, page));
      push(reference::make_descriptor({page, 12'd0}, space_a, 2'd3, 1'b0, 64, 48, 80));
      clocks(4 * k);
      invalidate(CMD_INV_PAGE, vmid_of(space_a), asid_of(space_a), page);
      push(reference::make_descriptor({page, 12'd0}, space_a, 2'd1, 1'b1, 64, 3, 1024));
      wait_idle();
    end

    // DR-8: after an abort the same page faults again with a new record
    report::info("DR-8: abort, then the same page faults again");
    page = warm + 36'd700;
    address = reference::guest_leaf_address(space_a, page);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h0);
    sync_reference(reference::epoch);
    push(row(space_a, 2'd2, 1'b0, page, 16));
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd2, {page, 12'd16}, record);
    resolve(record, 1'b1);
    wait_idle();
    push(row(space_a, 2'd3, 1'b1, page, 32));
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd3, {page, 12'd32}, record);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_PAGE, space_a, page);
    resolve(record, 1'b0);
    wait_idle();

    // the page command also drops the VMID's host translations
    report::info("INV_PAGE after a host mapping change of that page");
    page = warm + 36'd710;
    push(row(space_a, 2'd0, 1'b0, page));
    wait_idle();
    reference::next_epoch();
    reference::set_entry_bits(reference::host_leaf_address(space_a, page), 64'hFFFF_FFFF_F000,
                              {36'(reference::allocate_data_frame()), 12'd0});
    invalidate_space_page(CMD_INV_PAGE, space_a, page);
    push(row(space_a, 2'd1, 1'b0, page, 64));
    wait_idle();

    // write hit on a read-only cached page, walkers busy behind it
    report::info("write hit on a read-only cached page, walkers busy, retry");
    page = warm + 36'd720;
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h6, 64'h2);
    sync_reference(reference::epoch);
    push(row(space_a, 2'd0, 1'b0, page));
    wait_idle();
    push(row(space_a, 2'd0, 1'b1, page, 64));
    flood(space_a, warm + 36'd730, 60);
    expect_fault(FAULT_PERMISSION, 2'd0, {page, 12'd64}, record);
    clocks(2000);
    reference::next_epoch();
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page), 64'h6, 64'h6);
    invalidate_space_page(CMD_INV_PAGE, space_a, page);
    resolve(record, 1'b0);
    serve_until_idle(1'b0, faults);

    // back-to-back faults on adjacent spans
    for (int variant = 0; variant < 2; variant++) begin
      logic [47:0] first_leaf;
      logic [47:0] second_leaf;
      record_t again;
      report::info($sformatf("adjacent faulted spans, variant %0d", variant));
      page = warm + 36'(980 + 2 * variant);
      first_leaf = reference::guest_leaf_address(space_a, page);
      second_leaf = reference::guest_leaf_address(space_a, page + 36'd1);
      reference::next_epoch();
      reference::set_entry_bits(first_leaf, 64'h1, 64'h0);
      if (variant == 0) reference::set_entry_bits(second_leaf, 64'h1, 64'h0);
      else reference::set_entry_bits(reference::host_leaf_address(space_a, page + 36'd1), 64'h1, 64'h0);
      sync_reference(reference::epoch);
      push(reference::make_descriptor({page, 12'hF00}, space_a, 2'(variant), 1'(variant), 512, 1, 0));
      expect_fault(FAULT_GUEST_NOT_PRESENT, 2'(variant), {page, 12'hF00}, record);
      clocks(500);
      read_record(again);
      if (again != record) report::fail($sformatf("record changed while pending: %s", show(again)));
      if (variant == 0) begin
        resolve(record, 1'b1);
      end else begin
        reference::next_epoch();
        reference::set_entry_bits(first_leaf, 64'h1, 64'h1);
        invalidate_space_page(CMD_INV_PAGE, space_a, page);
        resolve(record, 1'b0);
      end
      expect_fault(variant == 0 ? FAULT_GUEST_NOT_PRESENT : FAULT_HOST_NOT_PRESENT, 2'(variant),
                   {page + 36'd1, 12'd0}, record);
      clocks(300);
      read_record(again);
      if (again != record) report::fail($sformatf("record changed while pending: %s", show(again)));
      if (variant == 0) begin
        reference::next_epoch();
        reference::set_entry_bits(second_leaf, 64'h1, 64'h1);
        invalidate_space_page(CMD_INV_PAGE, space_a, page + 36'd1);
        resolve(record, 1'b0);
      end else begin
        resolve(record, 1'b1);
      end
      wait_idle();
      hclocks(20);
      expect_no_fault();
    end
  endtask

  // Test: protocol model counterexamples

  task automatic test_protocol();
    int space_a;
    int cold;
    logic [35:0] warm;
    logic [35:0] page;
    logic [35:0] other;
    logic [47:0] line;
    logic [47:0] address;
    logic [63:0] entry;
    logic [35:0] gpa;
    longint reads_before;
    longint start;
    record_t record;
    int faults;
    space_a = new_space(16'h00C1, 16'h0001);
    warm = 36'h0_0900_0000;
    align_guest_data(reference::spaces[space_a].machine);
    map_pages(space_a, warm, 512);
    activate(space_a, 0);
    sync_reference(reference::epoch);
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    fault_policy = POLICY_MANUAL;
    push(reference::make_descriptor({warm, 12'd0}, space_a, 2'd0, 1'b0, 64, 4, 4096));
    wait_idle();

    // two-read walk behind a long walk, then a third page takes the first free walker (COUNT_STARTS_AT_ONE)
    report::info("COUNT_STARTS_AT_ONE: short walk behind a long walk, then a new page");
    for (int k = 0; k < 2; k++) begin
      cold = new_space(16'(16'h00D0 + k), 16'h0001);
      map_pages(cold, 36'h0_0a00_0000, 1);
      activate(cold, 2 + k);
      sync_reference(reference::epoch);
      push(row(cold, 2'd0, 1'b0, 36'h0_0a00_0000));
      push(row(space_a, 2'd0, 1'b1, warm + 36'(10 + k)));
      clocks(60);
      push(row(space_a, 2'd1, 1'b0, warm + 36'(20 + k)));
      push(row(space_a, 2'd2, 1'b0, warm + 36'(30 + k)));
      wait_idle();
    end

    // miss waiting in the FIFO at INV_VMID after a host remap, nested TLB warm (NO_WALK_DURING_INVALIDATION)
    report::info("NO_WALK_DURING_INVALIDATION: miss waiting at INV_VMID after a host remap");
    for (int k = 0; k < 6; k++) begin
      page = warm + 36'(40 + 4 * k);
      other = page + 36'd1;
      entry = reference::read_now(reference::guest_leaf_address(space_a, page));
      gpa = entry[47:12];
      reference::next_epoch();
      reference::map_guest_page(space_a, other, gpa, 2'b11);
      invalidate_space_page(CMD_INV_PAGE, space_a, other);
      push(row(space_a, 2'd0, 1'b0, page));
      wait_idle();
      u_memory.hold_all = 1'b1;
      push(reference::make_descriptor({warm + 36'(200 + 24 * k), 12'd0}, space_a, 2'd1, 1'b0, 64, 22, 4096));
      clocks(60);
      push(row(space_a, 2'd2, 1'b0, other, 64));
      clocks(20);
      reference::next_epoch();
      reference::set_entry_bits(reference::host_leaf_address(space_a, page), 64'hFFFF_FFFF_F000,
                                {36'(reference::allocate_data_frame()), 12'd0});
      fork
        invalidate(CMD_INV_VMID, vmid_of(space_a));
        begin
          clocks(k * 100);
          u_memory.hold_all = 1'b0;
        end
      join
      push(row(space_a, 2'd3, 1'b1, other, 128));
      push(row(space_a, 2'd0, 1'b0, page, 192));
      wait_idle();
    end

    // INV_PAGE accepted around the completion of a walk of the changed page (SWEEP_WAITS_FOR_FILLS)
    report::info("SWEEP_WAITS_FOR_FILLS: INV_PAGE accepted around a walk completion");
    for (int k = 0; k < 24; k++) begin
      page = warm + 36'(360 + k);
      line = reference::host_leaf_address(space_a, page);
      u_memory.hold_line(line);
      push(row(space_a, 2'd0, 1'b0, page));
      while (!u_memory.is_pending(line)) clocks(1);
      reference::next_epoch();
      void'(reference::map_page(space_a, page));
      fork
        invalidate(CMD_INV_PAGE, vmid_of(space_a), asid_of(space_a), page);
        begin
          clocks(2 * k);
          u_memory.release_line(line);
        end
      join
      wait_idle();
      push(row(space_a, 2'(k % 4), 1'b1, page, 64));
      wait_idle();
    end

    // INV_PAGE after a host remap of that page only (PAGE_COMMAND_SWEEPS_VMID)
    report::info("PAGE_COMMAND_SWEEPS_VMID: INV_PAGE with the host translation cached");
    page = warm + 36'd400;
    push(row(space_a, 2'd0, 1'b0, page));
    wait_idle();
    reference::next_epoch();
    reference::set_entry_bits(reference::host_leaf_address(space_a, page), 64'hFFFF_FFFF_F000,
                              {36'(reference::allocate_data_frame()), 12'd0});
    invalidate_space_page(CMD_INV_PAGE, space_a, page);
    reads_before = u_memory.reads;
    push(row(space_a, 2'd1, 1'b0, page, 64));
    wait_idle();
    if (u_memory.reads == reads_before) report::fail("no table read after INV_PAGE of a remapped page");

    // RETRY with the table still broken faults again, and each fault is presented anew (FAULT_WAITS_FOR_ACK)
    report::info("FAULT_WAITS_FOR_ACK: retry without mending, then abort with the next span faulting");
    page = warm + 36'd410;
    address = reference::guest_leaf_address(space_a, page);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h0);
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page + 36'd1), 64'h1, 64'h0);
    sync_reference(reference::epoch);
    push(make_descriptor_pair(space_a, page));
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd2, {page, 12'hF80}, record);
    for (int i = 0; i < 2; i++) begin
      resolve(record, 1'b0);
      expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd2, {page, 12'hF80}, record);
    end
    resolve(record, 1'b1);
    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd2, {page + 36'd1, 12'h000}, record);
    reference::next_epoch();
    reference::set_entry_bits(address, 64'h1, 64'h1);
    reference::set_entry_bits(reference::guest_leaf_address(space_a, page + 36'd1), 64'h1, 64'h1);
    invalidate_space_page(CMD_INV_ASID, space_a);
    resolve(record, 1'b0);
    wait_idle();
    expect_no_fault();

    // write hit on a page whose host leaf is read-only, retried after INV_VMID (FAILED_HIT_WALKS)
    report::info("FAILED_HIT_WALKS: permission fault on a cache hit, host leaf made writable, retry");
    page = warm + 36'd420;
    reference::next_epoch();
    reference::set_entry_bits(reference::host_leaf_address(space_a, page), 64'h6, 64'h2);
    sync_reference(reference::epoch);
    push(row(space_a, 2'd0, 1'b0, page));
    wait_idle();
    push(row(space_a, 2'd1, 1'b1, page, 64));
    expect_fault(FAULT_PERMISSION, 2'd1, {page, 12'd64}, record);
    reference::next_epoch();
    reference::set_entry_bits(reference::host_leaf_address(space_a, page), 64'h6, 64'h6);
    invalidate_space_page(CMD_INV_VMID, space_a);
    reads_before = u_memory.reads;
    resolve(record, 1'b0);
    wait_idle();
    if (u_memory.reads == reads_before) report::fail("retry of a permission fault read no table");

    // span of the page presented after the fault does not merge into the faulted walk (MERGE_STOPS_AT_FAULT)
    report::info("MERGE_STOPS_AT_FAULT: span of a faulted page after the fault, then abort");
    for (int k = 0; k < 2; k++) begin
      page = warm + 36'(430 + k);
      address = reference::guest_leaf_address(space_a, page);
      reference::next_epoch();
      reference::set_entry_bits(address, 64'h1, 64'h0);
      sync_reference(reference::epoch);
      push(row(space_a, 2'd0, 1'b0, page));
      expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page, 12'd0}, record);
      push(row(space_a, 2'd1, 1'b1, page, 64));
      clocks(40 + 200 * k);
      resolve(record, 1'b1);
      expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd1, {page, 12'd64}, record);
      reference::next_epoch();
      reference::set_entry_bits(address, 64'h1, 64'h1);
      invalidate_space_page(CMD_INV_PAGE, space_a, page);
      resolve(record, 1'b0);
      wait_idle();
    end
    fault_policy = POLICY_NONE;
  endtask

  // Test: pipeline model counterexamples

  // Every walker waits on memory and the miss FIFO is as full as the issue credit lets it be when INV_VMID
  // is accepted, so the command completes only if no miss stalls the lookup pipeline (CREDIT_COUNTS_PIPELINE)
  task automatic pipeline_credit(int space, logic [35:0] warm);
    longint start;
    report::info("CREDIT_COUNTS_PIPELINE: INV_VMID with every walker waiting on memory and the miss FIFO full");
    u_memory.hold_all = 1'b1;
    push(reference::make_descriptor({warm + 36'd64, 12'd0}, space, 2'd1, 1'b0, 64, walkers + 32, 4096));
    clocks(300);
    start = cycle;
    invalidate(CMD_INV_VMID, vmid_of(space));
    report::info($sformatf("command completed %0d cycles after its write, no read answered", cycle - start));
    u_memory.hold_all = 1'b0;
    wait_idle();
  endtask

  // Misses on every stream, four to a page, while every walker waits on memory. The generator fills the
  // miss FIFO at its full rate up to the last entry, and again each time walkers free and the FIFO drains,
  // so a free count that lagged one push would overflow it (MISS_FREE_EXACT).
  task automatic pipeline_miss_free(int space, logic [35:0] warm);
    report::info("MISS_FREE_EXACT: misses on every stream fill the miss FIFO while the walkers free one at a time");
    u_memory.hold_all = 1'b1;
    for (int s = 0; s < 4; s++) begin
      push(reference::make_descriptor({warm + 36'(128 + 32 * s), 12'(64 * s)}, space, 2'(s), 1'(s % 2), 64, 128,
                                      1024));
    end
    clocks(200);
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_memory.reorder = 1'b1;
    u_memory.hold_all = 1'b0;
    wait_idle();
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    u_memory.reorder = 1'b0;
  endtask

  // Walks complete while the generator issues a hit in every cycle, and every completed walk must still
  // reach the translation cache (FILL_STOPS_GENERATOR)
  task automatic pipeline_fill(int space, logic [35:0] warm);
    logic [35:0] hits;
    logic [35:0] misses;
    longint reads_before;
    report::info("FILL_STOPS_GENERATOR: walks complete while hits are generated in every cycle");
    hits = warm + 36'd256;
    misses = warm + 36'd320;
    push(reference::make_descriptor({hits, 12'd0}, space, 2'd0, 1'b0, 64, 64, 4096));
    wait_idle();
    push(reference::make_descriptor({hits, 12'd64}, space, 2'd0, 1'b0, 64, 64, 4096, 4, 64));
    push(reference::make_descriptor({misses, 12'd0}, space, 2'd1, 1'b1, 64, 24, 4096));
    push(reference::make_descriptor({hits, 12'd512}, space, 2'd2, 1'b0, 64, 64, 4096, 4, 64));
    wait_idle();
    reads_before = u_memory.reads;
    push(reference::make_descriptor({misses, 12'd128}, space, 2'd3, 1'b0, 64, 24, 4096));
    wait_idle();
    if (u_memory.reads != reads_before)
      report::fail($sformatf("%0d table reads for pages whose walks ended among hits", u_memory.reads - reads_before));
  endtask

  // A page's hits are generated in every cycle while INV_PAGE of the remapped page is accepted. Hits leave
  // a few cycles after they are generated, so spans that leave after the command completed were generated
  // after it was accepted and must carry the new translation (GENERATOR_STOPS_AT_ACCEPT). The cycle of
  // acceptance itself cannot be seen at the ports.
  task automatic pipeline_generator_accept(int space, logic [35:0] warm);
    logic [35:0] page;
    logic [35:0] host_page;
    longint done_cycle;
    int after;
    report::info("GENERATOR_STOPS_AT_ACCEPT: INV_PAGE of a remapped page while its hits are generated");
    for (int k = 0; k < 8; k++) begin
      page = warm + 36'(400 + k);
      push(row(space, 2'd0, 1'b0, page));
      wait_idle();
      reference::next_epoch();
      host_page = reference::map_page(space, page);
      u_scoreboard.recorded_spans.delete();
      u_scoreboard.recorded_cycles.delete();
      u_scoreboard.record_spans = 1'b1;
      push(reference::make_descriptor({page, 12'd0}, space, 2'd1, 1'b0, 64, 64, 64, 12, 0));
      clocks(30 + k);
      invalidate(CMD_INV_PAGE, vmid_of(space), asid_of(space), page);
      done_cycle = cycle;
      wait_idle();
      u_scoreboard.record_spans = 1'b0;
      after = 0;
      foreach (u_scoreboard.recorded_spans[i]) begin
        if (u_scoreboard.recorded_cycles[i] > done_cycle) begin
          after = after + 1;
          if (u_scoreboard.recorded_spans[i].hpa[47:12] != host_page)
            report::fail($sformatf("span after the command completed left with host page %h, expected %h",
                                   u_scoreboard.recorded_spans[i].hpa[47:12], host_page));
        end
      end
      if (after == 0) report::fail("no span of the page left after the command completed");
    end
  endtask

  // Give a page a new level 1 table in which it maps the guest physical page of its neighbour, so that the
  // old level 1 table still holds the page's old leaf
  function automatic void move_leaf_table(int space, logic [35:0] page, logic [35:0] neighbour);
    int machine;
    logic [35:0] table_page;
    logic [63:0] leaf;
    machine = reference::spaces[space].machine;
    leaf = reference::read_now(reference::guest_leaf_address(space, neighbour));
    table_page = reference::allocate_guest_table(machine);
    reference::write_word(reference::host_address(machine, reference::entry_address(table_page, {page, 12'd0}, 1)),
                          leaf);
    reference::write_word(reference::host_address(machine, reference::entry_address(table_page, {neighbour, 12'd0},
                                                                                    1)), leaf);
    reference::write_word(reference::guest_entry_address(space, {page, 12'd0}, 2, 1'b0),
                          reference::pointer_entry(table_page, 2));
  endfunction

  // A miss reaches the allocation stage around the acceptance of INV_VMID, after its page moved to a new
  // level 1 table while the guest cache still names the old one. The read of the old leaf is held until the
  // command has completed, so a walk started at acceptance would end after the command with the old
  // translation and fill it (ALLOCATION_STOPS_AT_ACCEPT).
  task automatic pipeline_allocation_accept(int space);
    logic [35:0] page;
    logic [35:0] neighbour;
    logic [47:0] old_leaf;
    report::info("ALLOCATION_STOPS_AT_ACCEPT: miss allocated around the acceptance of INV_VMID after a table move");
    for (int d = 0; d < 28; d++) begin
      page = 36'h0_0d00_0000 + 36'(512 * d);
      neighbour = page + 36'd1;
      map_pages(space, page, 2);
      sync_reference(reference::epoch);
      push(row(space, 2'd0, 1'b0, neighbour));
      wait_idle();
      old_leaf = reference::guest_leaf_address(space, page);
      reference::next_epoch();
      move_leaf_table(space, page, neighbour);
      u_memory.hold_line(old_leaf);
      fork
        invalidate(CMD_INV_VMID, vmid_of(space));
        begin
          clocks(d);
          push(row(space, 2'd1, 1'b0, page, 64));
        end
      join
      u_memory.release_line(old_leaf);
      wait_idle();
      sync_reference(reference::epoch);
      push(row(space, 2'd2, 1'b1, page, 128));
      push(row(space, 2'd3, 1'b0, neighbour, 192));
      wait_idle();
    end
  endtask

  // A walk completes just before INV_VMID is accepted, while old translations sit in the first sets that
  // the sweep reads. Whichever of the walk's fill and the sweep takes the macro port first, no old entry may
  // survive the command (DRAIN_INCLUDES_FILL).
  task automatic pipeline_drain_fill(int space, logic [35:0] warm);
    logic [35:0] page;
    logic [47:0] line;
    report::info("DRAIN_INCLUDES_FILL: a walk completes as INV_VMID is accepted, old entries in the first sets");
    for (int k = 0; k < 28; k++) begin
      push(reference::make_descriptor({warm, 12'd0}, space, 2'd0, 1'b0, 64, 8, 4096));
      wait_idle();
      reference::next_epoch();
      for (int j = 0; j < 8; j++) begin
        reference::set_entry_bits(reference::host_leaf_address(space, warm + 36'(j)), 64'hFFFF_FFFF_F000,
                                  {36'(reference::allocate_data_frame()), 12'd0});
      end
      page = warm + 36'(700 + k);
      line = reference::host_leaf_address(space, page);
      u_memory.hold_line(line);
      push(row(space, 2'd1, 1'b0, page));
      while (!u_memory.is_pending(line)) clocks(1);
      fork
        invalidate(CMD_INV_VMID, vmid_of(space));
        begin
          clocks(k);
          u_memory.release_line(line);
        end
      join
      wait_idle();
      sync_reference(reference::epoch);
      push(reference::make_descriptor({warm, 12'd64}, space, 2'd2, 1'b1, 64, 8, 4096));
      push(row(space, 2'd3, 1'b0, page, 64));
      wait_idle();
    end
  endtask

  // A second span of a page reaches the allocation stage before, in and after the cycle in which the page's
  // walk completes, while the walk's first span still waits in the queue behind eight stalled hits. It shares
  // the walk and becomes ready without a table read of its own (READY_FROM_RESULT_TABLE).
  task automatic pipeline_ready(int space, logic [35:0] warm);
    logic [35:0] page;
    logic [47:0] line;
    longint accepted;
    longint reads_before;
    report::info("READY_FROM_RESULT_TABLE: a span attaches around its walk's completion while the first waits");
    for (int offset = -8; offset <= 12; offset++) begin
      page = warm + 36'(760 + offset + 8);
      line = reference::host_leaf_address(space, page);
      u_memory.hold_line(line);
      span_stall = 1'b1;
      push(reference::make_descriptor({warm, 12'd128}, space, 2'd3, 1'b0, 64, 8, 4096));
      clocks(30);
      push(row(space, 2'd0, 1'b0, page));
      while (!u_memory.is_pending(line)) clocks(1);
      clocks(4);
      reads_before = u_memory.reads;
      accepted = u_descriptors.accepted;
      if (offset < 0) begin
        u_memory.release_line(line);
        clocks(-offset);
        push(row(space, 2'd1, 1'b1, page, 256));
      end else begin
        push(row(space, 2'd1, 1'b1, page, 256));
        wait_accepted(accepted + 1);
        clocks(offset);
        u_memory.release_line(line);
      end
      clocks(40);
      span_stall = 1'b0;
      wait_idle();
      if (u_memory.reads != reads_before)
        report::fail($sformatf("offset %0d: %0d table reads for a span that shares its page's walk", offset,
                               u_memory.reads - reads_before));
    end
  endtask

  // A short walk completes while its span waits behind a long walk at the head, then new pages take every
  // free walker. The short walk's walker must stay held for its span (COUNT_STARTS_AT_ONE, pipeline).
  task automatic pipeline_count(int space, logic [35:0] warm);
    int cold;
    logic [35:0] far;
    report::info("COUNT_STARTS_AT_ONE, pipeline: walk ends behind a long walk, then every walker is taken");
    far = 36'h0_0c00_0000;
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    for (int k = 0; k < 2; k++) begin
      cold = new_space(16'(16'h00F2 + k), 16'h0001);
      map_pages(cold, far, 1);
      activate(cold, 9 + k);
      sync_reference(reference::epoch);
      push(row(cold, 2'd0, 1'b0, far));
      push(row(space, 2'd1, 1'b1, warm + 36'(800 + k)));
      clocks(150);
      push(reference::make_descriptor({warm + 36'(820 + 32 * k), 12'd0}, space, 2'd2, 1'b0, 64, walkers + 4,
                                      4096));
      wait_idle();
    end
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
  endtask

  task automatic test_pipeline();
    int space;
    logic [35:0] warm;
    space = new_space(16'h00F1, 16'h0001);
    warm = 36'h0_0b00_0000;
    align_guest_data(reference::spaces[space].machine);
    map_pages(space, warm, 1024);
    activate(space, 8);
    sync_reference(reference::epoch);
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    u_memory.reorder = 1'b0;
    fault_policy = POLICY_NONE;
    invalidate(CMD_INV_ALL);
    push(reference::make_descriptor({warm, 12'd0}, space, 2'd0, 1'b0, 64, 4, 4096));
    wait_idle();
    pipeline_credit(space, warm);
    pipeline_miss_free(space, warm);
    pipeline_fill(space, warm);
    pipeline_generator_accept(space, warm);
    pipeline_allocation_accept(space);
    pipeline_drain_fill(space, warm);
    pipeline_ready(space, warm);
    pipeline_count(space, warm);
  endtask

  // Stop a run that hangs
  initial begin
    #(600000.0);
    report::fail("watchdog: the test is still running after 600 us");
    $display("BENCH FAIL");
    $finish;
  end

  // Run

  initial begin : main
    logic [31:0] data;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    report::test_name = test;
    reference::seed_random(longint'(seed) * 64'h1000_0001 + 64'(test.len()));
    report::info($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));

    // every reset from the start, with the clocks running
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    clocks(40);
    trst_n = 1'b1;
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    hclocks(2);
    u_ahb.checking = 1'b1;
    u_memory.checking = 1'b1;
    u_scoreboard.checking = 1'b1;
    u_tap.checking = 1'b1;
    checking = 1'b1;
    u_tap.idle_from_reset();
    tap_check_idcode(1);

    // wait for the core and read the walker count
    data = 32'd0;
    for (int polls = 0; polls < 1000 && !data[0]; polls++) read_status(data);
    if (!data[0]) report::fail("core_ready never rose");
    reg_read(REG_ID, data);
    walkers = int'(data[7:0]);
    u_memory.walkers = walkers;
    if (walkers < 6 || walkers > 20) report::fail($sformatf("ID walker count (7:0) %0d outside 6 to 20", walkers));
    check_id(data, "after reset");
    report::info($sformatf("ID %h: part %h, version %0d, metal revision %0d, %0d walkers", data, data[31:16],
                           data[15:12], data[11:8], data[7:0]));

    case (test)
      "workload": test_workload();
      "hits": test_hits();
      "leaf_miss": test_leaf_miss();
      "faults": test_faults();
      "invalidation": begin
        test_invalidation();
        test_walk_caches();
      end
      "pages_2m": test_pages_2m();
      "resets": test_resets();
      "mbist": test_mbist();
      "random": test_random();
      "review": test_review();
      "protocol": begin
        test_protocol();
        test_pipeline();
      end
      default: report::fail($sformatf("unknown test %s", test));
    endcase

    // closing checks
    wait_idle(20000);
    u_scoreboard.check_expectations();
    if (fault_irq !== 1'b0) report::fail("fault_irq high at the end");
    report::info($sformatf("%0d descriptors, %0d spans (%0d aborted), %0d table reads, %0d faults, %0d cycles",
                   u_scoreboard.descriptors, u_scoreboard.spans, u_scoreboard.aborted_spans, u_memory.reads,
                   faults_seen, cycle));
    if (report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
