Metal revision 1: testbench and reference model for the fault interrupt enable (IRQ_ENABLE at 0x008) and ID metal revision 1

--- a/tb/ptw_ref_model.sv
+++ b/tb/ptw_ref_model.sv
@@ -318,6 +318,29 @@
       return -1;
     endfunction
 
+    // Fault interrupt enable
+
+    static bit irq_enable = 1'b1;
+
+    // Set the enable at hresetn, which rst_n and trst_n leave
+    static function void reset_irq_enable();
+      irq_enable = 1'b1;
+    endfunction
+
+    // Take a 32-bit write to IRQ_ENABLE, whose bits 31:1 are ignored
+    static function void write_irq_enable(logic [31:0] data);
+      irq_enable = data[0];
+    endfunction
+
+    static function logic [31:0] irq_enable_word();
+      return {31'd0, irq_enable};
+    endfunction
+
+    // Predict fault_irq from the pending level as hclk has seen it
+    static function logic expected_irq(logic pending);
+      return pending && irq_enable;
+    endfunction
+
     // Two-dimensional walk
 
     static function logic [47:0] entry_address(logic [35:0] table_page, logic [47:0] address, int level);
--- a/tb/datolite_ptw_tb.sv
+++ b/tb/datolite_ptw_tb.sv
@@ -12,6 +12,7 @@
 
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_STATUS = 12'h004;
+  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
   localparam logic [11:0] REG_ARG0 = 12'h010;
   localparam logic [11:0] REG_ARG1 = 12'h014;
   localparam logic [11:0] REG_ARG2 = 12'h018;
@@ -24,7 +25,7 @@
   // Fields of ID
   localparam logic [15:0] ID_PART = 16'hD47A;
   localparam logic [3:0] ID_VERSION = 4'd1;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   localparam logic [3:0] CMD_SET_CONTEXT = 4'd1;
   localparam logic [3:0] CMD_INV_ALL = 4'd2;
@@ -76,6 +77,8 @@
   localparam int OP_INSTRUCTION = 16;
   localparam int OP_MBIST = 17;
   localparam int OP_SHIFT_DR = 18;
+  localparam int OP_WAIT_PENDING = 19;
+  localparam int OP_SERVE_MASKED = 20;
 
 
   // Ports of the design
@@ -260,6 +263,12 @@
   int irq_rises = 0;
   int irq_rises_at_fault = 0;
   logic previous_irq = 1'b0;
+  int irq_level = -1;
+  int irq_high_cycles = 0;
+  bit irq_wrong = 1'b0;
+  bit enable_phase = 1'b0;
+  bit enable_take = 1'b0;
+  logic [31:0] enable_value = '0;
   bit contexts_ready = 1'b1;
   int live_spaces [$];
   int context_index [int];
@@ -328,12 +337,59 @@
     if (desc_ready === 1'b1 || span_valid === 1'b1 || axi_arvalid === 1'b1) last_busy_output_cycle = cycle;
   end
 
-  // Count rises of the fault interrupt
+  // Count rises of the fault interrupt and the cycles it is high
   always @(negedge hclk) begin
     if (checking && hresetn && fault_irq === 1'b1 && previous_irq !== 1'b1) irq_rises = irq_rises + 1;
+    if (checking && hresetn && fault_irq === 1'b1) irq_high_cycles = irq_high_cycles + 1;
     previous_irq = hresetn ? fault_irq : 1'b0;
   end
 
+  // Check fault_irq against the model: never unknown, low while the enable is 0, and equal to the pending level
+  // AND the enable while the bench knows that level (irq_level 0 or 1)
+  function automatic void check_irq();
+    logic expected;
+    bit wrong;
+    if (fault_irq !== 1'b0 && fault_irq !== 1'b1) begin
+      wrong = 1'b1;
+      expected = reference::expected_irq(1'b1);
+    end else if (irq_level >= 0) begin
+      expected = reference::expected_irq(1'(irq_level));
+      wrong = fault_irq !== expected;
+    end else begin
+      expected = 1'b0;
+      wrong = fault_irq === 1'b1 && !reference::irq_enable;
+    end
+    if (checking && wrong && !irq_wrong)
+      report::fail($sformatf("fault_irq %b, expected %b: pending level %s, IRQ_ENABLE.fault_enable %b", fault_irq,
+                             expected, irq_level < 0 ? "not known" : $sformatf("%0d", irq_level),
+                             reference::irq_enable));
+    irq_wrong = wrong;
+  endfunction
+
+  // Follow IRQ_ENABLE in the reference model from the register port's pins
+  // A write takes ahb_wdata[0] at the edge that ends its data phase with OKAY, so the sample after that edge
+  // must already show fault_irq with the new enable.
+  always @(negedge hclk) begin
+    if (!hresetn) begin
+      reference::reset_irq_enable();
+      enable_phase = 1'b0;
+      enable_take = 1'b0;
+      irq_level = -1;
+      irq_wrong = 1'b0;
+    end else begin
+      if (enable_take) reference::write_irq_enable(enable_value);
+      check_irq();
+      enable_take = enable_phase && ahb_ready === 1'b1 && ahb_resp === 1'b0;
+      enable_value = ahb_wdata;
+      if (ahb_ready === 1'b1)
+        enable_phase = ahb_sel === 1'b1 && ahb_trans[1] === 1'b1 && ahb_write === 1'b1 &&
+                       ahb_addr === REG_IRQ_ENABLE && ahb_size === 3'd2;
+    end
+  end
+
+  // Forget the level at a core reset
+  always @(negedge rst_n) irq_level = -1;
+
   // Waits
 
   task automatic clocks(int count);
@@ -494,15 +550,49 @@
     u_ahb.read(REG_STATUS, status, error);
     if (!record.pending || !status[2])
       report::fail($sformatf("fault_irq high without a pending record: %s", show(record)));
+    if (fault_irq !== reference::expected_irq(status[2]))
+      report::fail($sformatf("fault_irq %b with STATUS.fault_pending %b and IRQ_ENABLE.fault_enable %b", fault_irq,
+                             status[2], reference::irq_enable));
     if (irq_rises == irq_rises_at_fault)
       report::fail($sformatf("fault presented without fault_irq falling after the last one: %s", show(record)));
     irq_rises_at_fault = irq_rises;
+    irq_level = 1;
     void'(u_scoreboard.check_fault(record.code, record.write, record.stream, record.gva));
     faults_seen = faults_seen + 1;
     report::info($sformatf("fault %s", show(record)));
   endtask
 
+  // Poll STATUS until a fault is pending while IRQ_ENABLE holds fault_irq low, then check the record
+  task automatic do_wait_pending(output record_t record, input int limit);
+    logic [31:0] status;
+    logic error;
+    longint start;
+    start = cycle;
+    record = '{code: 3'd0, write: 1'b0, stream: 2'd0, gva: 48'd0, pending: 1'b0};
+    status = 32'd0;
+    while (!status[2]) begin
+      u_ahb.read(REG_STATUS, status, error);
+      if (cycle - start > limit) begin
+        report::fail("STATUS.fault_pending never rose");
+        return;
+      end
+    end
+    do_read_record(record);
+    if (!record.pending) report::fail($sformatf("STATUS.fault_pending set, record not pending: %s", show(record)));
+    if (fault_irq !== reference::expected_irq(1'b1))
+      report::fail($sformatf("fault_irq %b with a fault pending and IRQ_ENABLE.fault_enable %b", fault_irq,
+                             reference::irq_enable));
+    void'(u_scoreboard.check_fault(record.code, record.write, record.stream, record.gva));
+    faults_seen = faults_seen + 1;
+
+    // Settle the interrupt register
+    hclocks(4);
+    irq_level = 1;
+    report::info($sformatf("fault pending with fault_irq %b: %s", fault_irq, show(record)));
+  endtask
+
   task automatic do_resolve(record_t record, bit abort);
+    irq_level = -1;
     if (abort) u_scoreboard.expect_abort(record.stream, record.gva, record.code);
     else u_scoreboard.note_retry(record.stream, record.gva);
     do_command(abort ? CMD_ABORT : CMD_RETRY, 32'd0, 32'd0, 32'd0, 32'd0, 1'b0, 1'b1);
@@ -549,6 +639,30 @@
     do_wait_idle(limit, 1'b1);
   endtask
 
+  // Serve every fault by polling STATUS until all spans are out, with fault_irq held low by IRQ_ENABLE
+  // A fault pending after a command has completed is a new one, so each is counted once.
+  task automatic do_serve_masked(bit abort, output longint count, input int limit);
+    record_t record;
+    logic [31:0] status;
+    logic error;
+    longint start;
+    start = cycle;
+    count = 0;
+    while (!(u_descriptors.empty() && u_scoreboard.idle())) begin
+      u_ahb.read(REG_STATUS, status, error);
+      if (status[2]) begin
+        do_wait_pending(record, 30000);
+        do_resolve(record, abort);
+        count = count + 1;
+      end
+      if (cycle - start > limit) begin
+        report::fail("spans still expected while serving faults by polling");
+        break;
+      end
+    end
+    do_wait_idle(limit, 1'b1);
+  endtask
+
   // Check that no fault is pending and the record reads as zero
   task automatic do_expect_no_fault();
     record_t record;
@@ -681,6 +795,8 @@
       OP_WAIT_IDLE: do_wait_idle(int'(job.a[0]), 1'(job.a[1]));
       OP_SERVE: do_serve_until_idle(1'(job.a[0]), value, int'(job.a[1]));
       OP_NO_FAULT: do_expect_no_fault();
+      OP_WAIT_PENDING: do_wait_pending(record, int'(job.a[0]));
+      OP_SERVE_MASKED: do_serve_masked(1'(job.a[0]), value, int'(job.a[1]));
       OP_RESTORE: do_restore_contexts();
       OP_ACCEPTED: do_wait_accepted(job.a[0], int'(job.a[1]));
       OP_IDCODE: do_tap_idcode(int'(job.a[0]));
@@ -808,6 +924,18 @@
     count = int'(value);
   endtask
 
+  task automatic wait_pending(output record_t record, input int limit = 30000);
+    longint value;
+    channel::call(OP_WAIT_PENDING, longint'(limit), 0, 0, 0, 0, 0, value, record);
+  endtask
+
+  task automatic serve_masked(bit abort, output int count, input int limit = 60000);
+    longint value;
+    record_t record;
+    channel::call(OP_SERVE_MASKED, longint'(abort), longint'(limit), 0, 0, 0, 0, value, record);
+    count = int'(value);
+  endtask
+
   task automatic expect_no_fault();
     longint value;
     record_t record;
@@ -1623,11 +1751,18 @@
     expect_pieces(split, 4, 2);
   endtask
 
+  // Wait for a falling edge of clk at a whole number of hclk periods (2000 ps)
+  task automatic wait_hclk_phase();
+    do clocks(1);
+    while ((cycle * longint'(period_ns * 1000.0)) % 2000 != 0);
+  endtask
+
   // Invalidate while the third piece's walk waits for its host leaf. Variant 0 releases the read after the command
-  // completes, variant 1 during the command. Variants 2 and 3 release it during an INV_VMID, one cycle apart, so
-  // that the fourth piece's restart, held until the command completes, waits an even number of cycles in one of
-  // them and an odd number in the other. The command removes the first page's translation, so a fourth piece walk
-  // that filled the translation cache under the walker's key would give the first page the fourth page's address.
+  // completes, variant 1 during the command. Variants 2 and 3 release it during an INV_VMID, one cycle apart, and
+  // fork the command at the same phase of hclk, so that the fourth piece's restart, held until the command
+  // completes, waits an even number of cycles in one of them and an odd number in the other at any clk period.
+  // The command removes the first page's translation, so a fourth piece walk that filled the translation cache
+  // under the walker's key would give the first page the fourth page's address.
   task automatic check_split_invalidation(int space, logic [47:0] region, int variant);
     logic [47:0] start;
     logic [47:0] sharer;
@@ -1671,6 +1806,11 @@
       // The third piece leaves about 200 cycles after the command is written, long after it was accepted, so
       // the fourth piece's walk starts after the command completes
       u_scoreboard.expect_floor(2'd0, {page + 36'd3, 12'd0}, changed);
+
+      // Fork variants 2 and 3 at one phase of hclk
+      // The command crosses from hclk, so its first cycle, counted from the fork, moves with the phase of hclk at
+      // the fork and can cancel the extra cycle of variant 3's release.
+      if (variant >= 2) wait_hclk_phase();
       fork
         if (variant == 1) invalidate_space_page(CMD_INV_PAGE, space, page + 36'd3);
         else invalidate_space_page(CMD_INV_VMID, space);
@@ -2241,6 +2381,81 @@
 
   // Test: register port, faults, retry and abort
 
+  // Read IRQ_ENABLE and compare it with the model, which follows the writes on the pins
+  task automatic check_irq_enable(string when);
+    logic [31:0] data;
+    reg_read(REG_IRQ_ENABLE, data);
+    if (data !== reference::irq_enable_word())
+      report::fail($sformatf("IRQ_ENABLE reads %h %s, expected %h", data, when, reference::irq_enable_word()));
+  endtask
+
+  // Issue one transfer of another size, which must end with ERROR
+  task automatic sized_transfer(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size);
+    logic [31:0] data;
+    logic error;
+    int id;
+    id = u_ahb.issue(write, address, wdata, size);
+    u_ahb.wait_result(id, data, error);
+    if (!error)
+      report::fail($sformatf("%s of %h with size %0d ended with OKAY", write ? "write" : "read", address, size));
+  endtask
+
+  task automatic check_irq_enable_register();
+    logic [31:0] data;
+    logic [31:0] patterns [6];
+    logic [31:0] results [4];
+    logic error;
+    int ids [4];
+
+    // Read the reset value
+    report::info("IRQ_ENABLE after hresetn, before any write");
+    reg_read(REG_IRQ_ENABLE, data);
+    if (data !== 32'd1) report::fail($sformatf("IRQ_ENABLE reads %h after hresetn, expected 00000001", data));
+    check_irq_enable("after hresetn");
+
+    // Write bits 31:1
+    report::info("IRQ_ENABLE: bits 31:1 read 0 and writes to them are ignored");
+    patterns = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'h8000_0001};
+    foreach (patterns[i]) begin
+      reg_write(REG_IRQ_ENABLE, patterns[i]);
+      reg_read(REG_IRQ_ENABLE, data);
+      if (data !== {31'd0, patterns[i][0]})
+        report::fail($sformatf("IRQ_ENABLE reads %h after a write of %h", data, patterns[i]));
+    end
+    reg_read(REG_ID, data);
+    check_id(data, "after writes to IRQ_ENABLE");
+
+    // Try bytes and halfwords at both values
+    report::info("IRQ_ENABLE: byte and halfword transfers end with ERROR and leave the enable");
+    for (int value = 1; value >= 0; value--) begin
+      reg_write(REG_IRQ_ENABLE, 32'(value));
+      sized_transfer(1'b1, REG_IRQ_ENABLE, value ? 32'h0 : 32'hFFFF_FFFF, 3'd0);
+      sized_transfer(1'b1, REG_IRQ_ENABLE + 12'd3, value ? 32'h0 : 32'hFFFF_FFFF, 3'd0);
+      sized_transfer(1'b1, REG_IRQ_ENABLE, value ? 32'h0 : 32'hFFFF_FFFF, 3'd1);
+      sized_transfer(1'b1, REG_IRQ_ENABLE + 12'd2, value ? 32'h0 : 32'hFFFF_FFFF, 3'd1);
+      sized_transfer(1'b0, REG_IRQ_ENABLE, 32'd0, 3'd0);
+      sized_transfer(1'b0, REG_IRQ_ENABLE, 32'd0, 3'd1);
+      check_irq_enable($sformatf("after byte and halfword writes of %0d", 1 - value));
+    end
+
+    // Read in each write's data phase
+    report::info("IRQ_ENABLE: read in the data phase of a write returns the value being written");
+    for (int k = 0; k < 2; k++) begin
+      ids[0] = u_ahb.issue(1'b1, REG_IRQ_ENABLE, k ? 32'hFFFF_FFFE : 32'h0);
+      ids[1] = u_ahb.issue(1'b0, REG_IRQ_ENABLE, 32'd0);
+      ids[2] = u_ahb.issue(1'b1, REG_IRQ_ENABLE, k ? 32'h0000_0001 : 32'hFFFF_FFFF);
+      ids[3] = u_ahb.issue(1'b0, REG_IRQ_ENABLE, 32'd0);
+      for (int i = 0; i < 4; i++) begin
+        u_ahb.wait_result(ids[i], results[i], error);
+        if (error) report::fail($sformatf("transfer %0d of the back-to-back IRQ_ENABLE series ended with ERROR", i));
+      end
+      if (results[1] !== 32'd0 || results[3] !== 32'd1)
+        report::fail($sformatf("IRQ_ENABLE read behind a write of 0 gave %h, behind a write of 1 gave %h", results[1],
+                               results[3]));
+    end
+    check_irq_enable("after the back-to-back series");
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [31:0] again;
@@ -2250,6 +2465,7 @@
     report::info("register port responses");
     reg_read(REG_ID, data);
     check_id(data, "in the register test");
+    check_irq_enable_register();
 
     // Write ID with zeros, ones and its own complement, each of which must end with ERROR and change no field
     patterns = '{32'h0, 32'hFFFF_FFFF, ~data};
@@ -2264,7 +2480,8 @@
     reg_write(REG_FAULT_VA_LO, 32'h0, 1'b1);
     reg_write(REG_FAULT_VA_HI, 32'h0, 1'b1);
     reg_read(REG_CMD, data, 1'b1);
-    reg_read(12'h008, data, 1'b1);
+    reg_read(12'h00C, data, 1'b1);
+    reg_write(12'h00C, 32'h0, 1'b1);
     reg_read(12'h040, data, 1'b1);
     reg_write(12'h024, 32'h0, 1'b1);
     reg_read(12'hFFC, data, 1'b1);
@@ -2342,7 +2559,8 @@
     push(reference::make_descriptor({page, 12'h100}, space_a, 2'd0, 1'b0, 64, 3, 512));
     push(row(space_a, 2'd1, 1'b1, page + 36'd1));
     expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page, 12'h100}, record);
-    if (!record.pending || fault_irq !== 1'b1) report::fail("fault_irq low with a fault pending");
+    if (!record.pending || fault_irq !== reference::expected_irq(record.pending))
+      report::fail("fault_irq low with a fault pending");
     hclocks(50);
     if (fault_irq !== 1'b1) report::fail("fault_irq fell before the fault was served");
     reference::next_epoch();
@@ -2542,18 +2760,20 @@
     expect_no_fault();
     check_permission_mix(space_a, pool + 36'h800);
     check_all_contexts();
+    check_masked_faults(space_a, pool + 36'hA00);
     report::info($sformatf("%0d faults served", faults_seen));
   endtask
 
   // Read and write streams over pages of three kinds, whose walks end out of order while faults hold the head
-  task automatic check_permission_mix(int space, logic [35:0] first);
+  task automatic check_permission_mix(int space, logic [35:0] first, bit masked = 1'b0);
     logic [1:0] guest_perm;
     logic [1:0] host_perm;
     descriptor_t streams [4];
     translation_t result;
     int denied;
     int seen;
-    report::info("read and write streams over write-only, read-write and read-only pages, walks out of order");
+    report::info($sformatf("read and write streams over %s, walks out of order%s",
+                           "write-only, read-write and read-only pages", masked ? ", IRQ_ENABLE at 0" : ""));
 
     // Pick the kinds at random, so that walks ending one after another carry unrelated permissions
     for (int i = 0; i < 64; i++) begin
@@ -2584,7 +2804,8 @@
       end
       push(streams[s]);
     end
-    serve_until_idle(1'b1, seen);
+    if (masked) serve_masked(1'b1, seen);
+    else serve_until_idle(1'b1, seen);
     report::info($sformatf("%0d permission faults aborted", seen));
     if (seen != denied) report::fail($sformatf("%0d faults, expected %0d spans whose direction is denied", seen, denied));
     expect_no_fault();
@@ -2625,6 +2846,124 @@
     fault_policy = POLICY_MANUAL;
   endtask
 
+  // Faults with IRQ_ENABLE at 0: STATUS and the record as usual, RETRY and ABORT act, and fault_irq stays low
+  task automatic check_masked_faults(int space, logic [35:0] first);
+    logic [35:0] page;
+    logic [47:0] address;
+    logic [31:0] status;
+    record_t record;
+    record_t again;
+    int rises;
+    int seen;
+    map_pages(space, first, 16);
+    set_context(context_index[space], space);
+    invalidate_space_page(CMD_INV_VMID, space);
+    sync_reference(reference::epoch);
+
+    // Mask and unmask a pending fault
+    report::info("IRQ_ENABLE written 0 and 1 with a fault pending");
+    page = first;
+    address = reference::guest_leaf_address(space, page);
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h0);
+    sync_reference(reference::epoch);
+    push(row(space, 2'd0, 1'b0, page, 256));
+    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page, 12'd256}, record);
+    for (int k = 0; k < 2; k++) begin
+      reg_write(REG_IRQ_ENABLE, k ? 32'hFFFF_FFFE : 32'h0);
+      if (fault_irq !== 1'b0) report::fail("fault_irq high after the write of 0 to IRQ_ENABLE");
+      hclocks(40);
+      read_status(status);
+      if (!status[2]) report::fail("STATUS.fault_pending cleared by a write of 0 to IRQ_ENABLE");
+      read_record(again);
+      if (again != record)
+        report::fail($sformatf("record %s after a write of 0 to IRQ_ENABLE, before %s", show(again), show(record)));
+      reg_write(REG_IRQ_ENABLE, k ? 32'h8000_0001 : 32'h1);
+      if (fault_irq !== 1'b1) report::fail("fault_irq low after the write of 1 to IRQ_ENABLE with a fault pending");
+    end
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h1);
+    invalidate_space_page(CMD_INV_PAGE, space, page);
+    resolve(record, 1'b0);
+    wait_idle();
+    expect_no_fault();
+
+    // Retry a masked fault
+    report::info("fault with IRQ_ENABLE at 0: STATUS and the record as usual, fault_irq low, retry");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    rises = irq_rises;
+    page = first + 36'd1;
+    address = reference::guest_leaf_address(space, page);
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h0);
+    sync_reference(reference::epoch);
+    push(reference::make_descriptor({page, 12'd0}, space, 2'd1, 1'b1, 64, 3, 512));
+    push(row(space, 2'd2, 1'b0, first + 36'd2));
+    wait_pending(record);
+    if (record.code != FAULT_GUEST_NOT_PRESENT || record.stream != 2'd1 || record.gva != {page, 12'd0})
+      report::fail($sformatf("fault record %s, expected code 1 stream 1 gva %h", show(record), {page, 12'd0}));
+    hclocks(100);
+    read_status(status);
+    if (!status[2] || status[1]) report::fail($sformatf("STATUS %h with a fault pending and no command", status));
+    read_record(again);
+    if (again != record) report::fail($sformatf("record %s while pending, before %s", show(again), show(record)));
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h1);
+    invalidate_space_page(CMD_INV_PAGE, space, page);
+    resolve(record, 1'b0);
+    wait_idle();
+    expect_no_fault();
+
+    // Retry without mending, then abort
+    report::info("fault with IRQ_ENABLE at 0: retry without mending, the fault presented again, then abort");
+    page = first + 36'd3;
+    address = reference::guest_leaf_address(space, page);
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h0);
+    sync_reference(reference::epoch);
+    push(make_descriptor_pair(space, page));
+    wait_pending(record);
+    resolve(record, 1'b0);
+    wait_pending(again);
+    if (again != record) report::fail($sformatf("fault after a retry without mending %s, before %s", show(again),
+                                                show(record)));
+    resolve(again, 1'b1);
+    wait_idle();
+    expect_no_fault();
+
+    // Abort masked write faults
+    report::info("fault with IRQ_ENABLE at 0: write then read on one read-only page, abort every write");
+    page = first + 36'd5;
+    reference::next_epoch();
+    reference::set_entry_bits(reference::host_leaf_address(space, page), 64'h6, 64'h2);
+    sync_reference(reference::epoch);
+    push(reference::make_descriptor({page, 12'd0}, space, 2'd3, 1'b1, 64, 3, 256));
+    push(reference::make_descriptor({page, 12'd32}, space, 2'd2, 1'b0, 64, 3, 256));
+    serve_masked(1'b1, seen);
+    if (seen != 3) report::fail($sformatf("%0d faults pending in turn for three write spans", seen));
+    check_permission_mix(space, first + 36'h200, 1'b1);
+    if (irq_rises != rises)
+      report::fail($sformatf("fault_irq rose %0d times while IRQ_ENABLE was 0", irq_rises - rises));
+    report::info($sformatf("fault_irq rose %0d times while IRQ_ENABLE was 0", irq_rises - rises));
+
+    // Unmask a pending fault
+    report::info("fault with IRQ_ENABLE at 0, then IRQ_ENABLE written 1 raises fault_irq, abort");
+    page = first + 36'd6;
+    address = reference::guest_leaf_address(space, page);
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h0);
+    sync_reference(reference::epoch);
+    push(row(space, 2'd0, 1'b1, page, 512));
+    wait_pending(record);
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    if (fault_irq !== 1'b1) report::fail("fault_irq low after the write of 1 to IRQ_ENABLE with a fault pending");
+    expect_fault(FAULT_GUEST_NOT_PRESENT, 2'd0, {page, 12'd512}, again);
+    if (again != record) report::fail($sformatf("record %s after unmasking, before %s", show(again), show(record)));
+    resolve(again, 1'b1);
+    wait_idle();
+    expect_no_fault();
+  endtask
+
   // Test: invalidation of each kind in mid-traffic
 
   // Invalidate a changed page with each command while another VMID misses, then check what each command kept
@@ -3036,6 +3375,195 @@
     end
   endtask
 
+  // Break the guest leaf of a page that no stream has used, so that its first span faults
+  function automatic logic [47:0] break_guest_leaf(int space, logic [35:0] page);
+    logic [47:0] address;
+    address = reference::guest_leaf_address(space, page);
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h0);
+    sync_reference(reference::epoch);
+    return address;
+  endfunction
+
+  // Mend a broken guest leaf, invalidate the page and retry its pending fault
+  task automatic mend_and_retry(int space, logic [35:0] page, logic [47:0] address, record_t record);
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h1);
+    invalidate_space_page(CMD_INV_PAGE, space, page);
+    resolve(record, 1'b0);
+    wait_idle();
+    expect_no_fault();
+  endtask
+
+  // Pulse hresetn for three hclk cycles and issue the given transfers in the first cycle after it rises
+  task automatic pulse_hresetn(logic write, logic [31:0] wdata, output logic [31:0] first, output logic first_error,
+                               output logic [31:0] second, output logic second_error);
+    int ids [2];
+    @(posedge hclk);
+    #0.05;
+    hresetn = 1'b0;
+    hclocks(3);
+    @(posedge hclk);
+    #0.05;
+    ids[0] = u_ahb.issue(write, REG_IRQ_ENABLE, wdata);
+    ids[1] = u_ahb.issue(1'b0, REG_IRQ_ENABLE, 32'd0);
+    hresetn = 1'b1;
+    u_ahb.wait_result(ids[0], first, first_error);
+    u_ahb.wait_result(ids[1], second, second_error);
+  endtask
+
+  // Each reset alone in mid-traffic with IRQ_ENABLE at 0
+  task automatic check_resets_masked(int space_a, int space_b, logic [35:0] pages);
+    logic [35:0] page;
+    logic [47:0] address;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] second;
+    logic error;
+    logic second_error;
+    record_t record;
+    record_t again;
+    int high;
+    fault_policy = POLICY_MANUAL;
+
+    // Reset the core
+    report::info("rst_n alone in mid-traffic, IRQ_ENABLE at 0 and a fault pending");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    page = pages + 36'd680;
+    address = break_guest_leaf(space_a, page);
+    push(row(space_a, 2'd0, 1'b0, page));
+    background_traffic(space_b, pages + 36'd300, 30);
+    wait_pending(record);
+    clocks(200);
+    contexts_ready = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b0;
+    commands_issued = 0;
+    reference::next_epoch();
+    reference::clear_contexts();
+    u_memory.clear();
+    hclocks(12);
+    read_status(status);
+    if (status[2]) report::fail($sformatf("STATUS %h during the core reset, fault still pending", status));
+    check_irq_enable("during the core reset");
+    reg_read(REG_FAULT_INFO, data, 1'b1);
+    @(negedge clk);
+    rst_n = 1'b1;
+    restore_contexts();
+    check_irq_enable("after the core reset");
+    expect_no_fault();
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h1);
+    sync_reference(reference::epoch);
+
+    // Unmask a fault after the core reset
+    page = pages + 36'd681;
+    address = break_guest_leaf(space_a, page);
+    background_traffic(space_b, pages + 36'd320, 10);
+    push(row(space_a, 2'd1, 1'b1, page, 64));
+    wait_pending(record);
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    if (fault_irq !== 1'b1) report::fail("fault_irq low after the write of 1 to IRQ_ENABLE with a fault pending");
+    mend_and_retry(space_a, page, address, record);
+
+    // Reset the register port, read first
+    report::info("hresetn alone in mid-traffic, IRQ_ENABLE at 0, a fault pending, IRQ_ENABLE read in the first cycle");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    page = pages + 36'd682;
+    address = break_guest_leaf(space_a, page);
+    push(row(space_a, 2'd2, 1'b0, page, 128));
+    background_traffic(space_b, pages + 36'd340, 30);
+    wait_pending(record);
+    clocks(200);
+    pulse_hresetn(1'b0, 32'd0, data, error, second, second_error);
+    if (error || data !== 32'd1)
+      report::fail($sformatf("first transfer after hresetn rose: IRQ_ENABLE read %s %h, expected OKAY 00000001",
+                             error ? "ERROR" : "OKAY", data));
+    hclocks(8);
+    if (fault_irq !== 1'b1) report::fail("pending fault did not raise fault_irq after hresetn set IRQ_ENABLE");
+    irq_level = 1;
+    read_record(again);
+    if (again != record) report::fail($sformatf("record after hresetn %s, before %s", show(again), show(record)));
+    mend_and_retry(space_a, page, address, record);
+
+    // Reset the register port, write first
+    report::info("hresetn with IRQ_ENABLE at 0, a fault pending, IRQ_ENABLE written 0 in the first cycle");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    page = pages + 36'd683;
+    address = break_guest_leaf(space_a, page);
+    push(row(space_a, 2'd3, 1'b1, page, 256));
+    background_traffic(space_b, pages + 36'd360, 20);
+    wait_pending(record);
+    high = irq_high_cycles;
+    pulse_hresetn(1'b1, 32'hFFFF_FFFE, data, error, second, second_error);
+    report::info($sformatf("fault_irq high for %0d hclk cycles between hresetn and the write of 0",
+                           irq_high_cycles - high));
+    if (error) report::fail("first transfer after hresetn rose: IRQ_ENABLE write ended with ERROR");
+    if (second_error || second !== 32'd0)
+      report::fail($sformatf("IRQ_ENABLE read behind the first write after hresetn: %s %h, expected OKAY 00000000",
+                             second_error ? "ERROR" : "OKAY", second));
+    hclocks(20);
+    irq_level = 1;
+    hclocks(20);
+    read_status(status);
+    if (!status[2]) report::fail($sformatf("STATUS %h after hresetn with a fault pending", status));
+    read_record(again);
+    if (again != record) report::fail($sformatf("record after hresetn %s, before %s", show(again), show(record)));
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    if (fault_irq !== 1'b1) report::fail("fault_irq low after the write of 1 to IRQ_ENABLE with a fault pending");
+    mend_and_retry(space_a, page, address, record);
+
+    // Reset the test port in mid-traffic
+    report::info("trst_n alone in mid-traffic, IRQ_ENABLE at 0, then a fault");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    page = pages + 36'd684;
+    address = break_guest_leaf(space_a, page);
+    background_traffic(space_b, pages + 36'd380, 30);
+    push(row(space_a, 2'd0, 1'b1, page, 512));
+    tap_instruction(IR_BYPASS);
+    clocks(100);
+    @(posedge tck);
+    #1.0;
+    trst_n = 1'b0;
+    #12.0;
+    @(posedge tck);
+    #1.0;
+    trst_n = 1'b1;
+    u_tap.idle_from_reset();
+    tap_check_idcode(4);
+    check_irq_enable("after trst_n");
+    wait_pending(record);
+    hclocks(40);
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    if (fault_irq !== 1'b1) report::fail("fault_irq low after the write of 1 to IRQ_ENABLE with a fault pending");
+    mend_and_retry(space_a, page, address, record);
+
+    // Reset the test port, fault pending
+    report::info("trst_n alone with IRQ_ENABLE at 0 and a fault pending");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    page = pages + 36'd685;
+    address = break_guest_leaf(space_a, page);
+    push(row(space_a, 2'd1, 1'b0, page, 1024));
+    background_traffic(space_b, pages + 36'd400, 20);
+    wait_pending(record);
+    @(posedge tck);
+    #1.0;
+    trst_n = 1'b0;
+    #12.0;
+    @(posedge tck);
+    #1.0;
+    trst_n = 1'b1;
+    u_tap.idle_from_reset();
+    tap_check_idcode(5);
+    hclocks(40);
+    check_irq_enable("after trst_n with a fault pending");
+    read_record(again);
+    if (again != record) report::fail($sformatf("record after trst_n %s, before %s", show(again), show(record)));
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    if (fault_irq !== 1'b1) report::fail("fault_irq low after the write of 1 to IRQ_ENABLE with a fault pending");
+    mend_and_retry(space_a, page, address, record);
+  endtask
+
   task automatic test_resets();
     int space_a;
     int space_b;
@@ -3240,6 +3768,7 @@
     u_tap.idle_from_reset();
     tap_check_idcode(3);
     wait_idle();
+    check_resets_masked(space_a, space_b, pages);
     fault_policy = POLICY_NONE;
   endtask
 
@@ -3379,6 +3908,132 @@
     end
   endtask
 
+  // Count the hclk cycles from now until fault_irq reads the given value
+  task automatic hclocks_until_irq(logic value, output int count);
+    count = 0;
+    while (fault_irq !== value && count < 4000) begin
+      @(negedge hclk);
+      count = count + 1;
+    end
+  endtask
+
+  // IRQ_ENABLE written 0 in the hclk cycles around the rise of a fault's level, and 1 around its fall after ABORT
+  // The offsets are taken from a first fault with the enable at 1, so that the writes fall on both sides of the
+  // edge; each trial reports whether fault_irq rose before the write took effect.
+  task automatic check_enable_meets_level(int space, logic [35:0] page);
+    logic [47:0] address;
+    logic [31:0] data;
+    logic error;
+    record_t record;
+    int edge_cycles;
+    int ids [2];
+    int rises;
+    int high;
+    int earlier;
+    int later;
+    u_memory.latency_min = 10;
+    u_memory.latency_max = 10;
+    u_memory.reorder = 1'b0;
+    address = reference::guest_leaf_address(space, page);
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h0);
+    sync_reference(reference::epoch);
+
+    // Measure the rise twice, since the first walk also fills the walk caches
+    report::info("IRQ_ENABLE written 0 in the hclk cycles around the rise of a fault's level");
+    for (int k = 0; k < 2; k++) begin
+      @(negedge hclk);
+      push(row(space, 2'd0, 1'b0, page, 8 * k));
+      hclocks_until_irq(1'b1, edge_cycles);
+      wait_fault(record);
+      resolve(record, 1'b1);
+      wait_idle();
+    end
+    report::info($sformatf("fault_irq rises %0d hclk cycles after the descriptor is queued", edge_cycles));
+    earlier = 0;
+    later = 0;
+    for (int trial = 0; trial < 20; trial++) begin
+      int delay;
+      delay = (edge_cycles > 7 ? edge_cycles - 7 : 0) + trial % 10;
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      rises = irq_rises;
+      high = irq_high_cycles;
+      @(negedge hclk);
+      push(row(space, 2'd1, 1'b1, page, 64 + 8 * delay));
+      hclocks(delay);
+      ids[0] = u_ahb.issue(1'b1, REG_IRQ_ENABLE, 32'h0);
+      u_ahb.wait_result(ids[0], data, error);
+      if (error) report::fail("write of 0 to IRQ_ENABLE ended with ERROR");
+      wait_pending(record);
+      report::info($sformatf("write of 0 issued %0d hclk cycles after the descriptor: %s", delay,
+                             $sformatf("fault_irq rose %0d times, high for %0d cycles", irq_rises - rises,
+                                       irq_high_cycles - high)));
+      if (irq_rises == rises) earlier = earlier + 1;
+      else later = later + 1;
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      if (fault_irq !== 1'b1) report::fail("fault_irq low after the write of 1 to IRQ_ENABLE with a fault pending");
+      resolve(record, 1'b1);
+      wait_idle();
+      expect_no_fault();
+    end
+    if (earlier == 0 || later == 0)
+      report::fail($sformatf("writes of 0 fell %0d times before the rise and %0d times after, not on both sides",
+                             earlier, later));
+
+    // Measure the fall after ABORT
+    report::info("IRQ_ENABLE written 1 in the hclk cycles around the fall of a fault's level after ABORT");
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    push(row(space, 2'd2, 1'b0, page, 512));
+    wait_fault(record);
+    u_scoreboard.expect_abort(record.stream, record.gva, record.code);
+    irq_level = -1;
+    @(negedge hclk);
+    ids[0] = u_ahb.issue(1'b1, REG_CMD, {28'd0, CMD_ABORT});
+    hclocks_until_irq(1'b0, edge_cycles);
+    u_ahb.wait_result(ids[0], data, error);
+    if (error) report::fail("ABORT ended with ERROR");
+    commands_issued = commands_issued + 1;
+    wait_not_busy();
+    wait_idle();
+    report::info($sformatf("fault_irq falls %0d hclk cycles after ABORT is queued", edge_cycles));
+    earlier = 0;
+    later = 0;
+    for (int trial = 0; trial < 20; trial++) begin
+      int delay;
+      delay = (edge_cycles > 8 ? edge_cycles - 8 : 0) + trial % 10;
+      reg_write(REG_IRQ_ENABLE, 32'h0);
+      push(row(space, 2'd3, 1'b1, page, 1024 + 8 * delay));
+      wait_pending(record);
+      rises = irq_rises;
+      high = irq_high_cycles;
+      u_scoreboard.expect_abort(record.stream, record.gva, record.code);
+      irq_level = -1;
+      @(negedge hclk);
+      ids[0] = u_ahb.issue(1'b1, REG_CMD, {28'd0, CMD_ABORT});
+      hclocks(delay);
+      ids[1] = u_ahb.issue(1'b1, REG_IRQ_ENABLE, 32'h1);
+      u_ahb.wait_result(ids[0], data, error);
+      if (error) report::fail("ABORT ended with ERROR");
+      u_ahb.wait_result(ids[1], data, error);
+      if (error) report::fail("write of 1 to IRQ_ENABLE ended with ERROR");
+      commands_issued = commands_issued + 1;
+      wait_not_busy();
+      wait_idle();
+      expect_no_fault();
+      report::info($sformatf("write of 1 issued %0d hclk cycles after ABORT: %s", delay,
+                             $sformatf("fault_irq rose %0d times, high for %0d cycles", irq_rises - rises,
+                                       irq_high_cycles - high)));
+      if (irq_rises == rises) later = later + 1;
+      else earlier = earlier + 1;
+    end
+    if (earlier == 0 || later == 0)
+      report::fail($sformatf("writes of 1 fell %0d times before the fall and %0d times after, not on both sides",
+                             earlier, later));
+    reference::next_epoch();
+    reference::set_entry_bits(address, 64'h1, 64'h1);
+    invalidate_space_page(CMD_INV_PAGE, space, page);
+  endtask
+
   task automatic test_review();
     int space_a;
     int space_b;
@@ -3600,6 +4255,7 @@
       hclocks(20);
       expect_no_fault();
     end
+    check_enable_meets_level(space_a, warm + 36'd1000);
   endtask
 
   // Test: protocol model counterexamples
