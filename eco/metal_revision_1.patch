Metal revision 1: fault interrupt enable (IRQ_ENABLE at 0x008) and ID metal revision 1

--- a/rtl/datolite_ptw.sv
+++ b/rtl/datolite_ptw.sv
@@ -4,7 +4,7 @@
   import ptw_pkg::*;
 #(
   parameter int WALKERS = 9,
-  parameter logic [3:0] METAL_REVISION = 4'd0
+  parameter logic [3:0] METAL_REVISION = 4'd1
 ) (
   input  logic clk,
   input  logic rst_n,
--- a/rtl/ptw_regs.sv
+++ b/rtl/ptw_regs.sv
@@ -36,6 +36,7 @@
   // register offsets
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_STATUS = 12'h004;
+  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h008;
   localparam logic [11:0] ADDRESS_ARG0 = 12'h010;
   localparam logic [11:0] ADDRESS_ARG1 = 12'h014;
   localparam logic [11:0] ADDRESS_ARG2 = 12'h018;
@@ -95,6 +96,8 @@
   logic             request_toggle;
   logic             host_clear;
   logic             fault_irq_q;
+  logic             irq_enable_write;
+  logic             fault_enable;
   logic             core_clear_host;
   logic             core_absorb_host;
   logic             host_clear_echo_host;
@@ -166,6 +169,7 @@
   logic       size_ok;
   logic       select_id;
   logic       select_status;
+  logic       select_irq_enable;
   logic [3:0] select_argument;
   logic       select_cmd;
   logic       select_fault;
@@ -178,6 +182,7 @@
   assign size_ok = ahb_size == 3'b010;
   assign select_id = ahb_addr == ADDRESS_ID;
   assign select_status = ahb_addr == ADDRESS_STATUS;
+  assign select_irq_enable = ahb_addr == ADDRESS_IRQ_ENABLE;
   assign select_argument[0] = ahb_addr == ADDRESS_ARG0;
   assign select_argument[1] = ahb_addr == ADDRESS_ARG1;
   assign select_argument[2] = ahb_addr == ADDRESS_ARG2;
@@ -185,7 +190,8 @@
   assign select_cmd = ahb_addr == ADDRESS_CMD;
   assign select_fault = (ahb_addr == ADDRESS_FAULT_INFO) | (ahb_addr == ADDRESS_FAULT_VA_LO)
                       | (ahb_addr == ADDRESS_FAULT_VA_HI);
-  assign select_any = select_id | select_status | (|select_argument) | select_cmd | select_fault;
+  assign select_any = select_id | select_status | select_irq_enable | (|select_argument) | select_cmd
+                    | select_fault;
   assign core_ready_host = ~core_clear_host;
   assign cmd_busy = host_state != HOST_IDLE;
 
@@ -213,6 +219,7 @@
     case (ahb_addr[5:2])
       ADDRESS_ID[5:2]: read_word = {ID_PART, ID_VERSION, metal_revision, walkers};
       ADDRESS_STATUS[5:2]: read_word = {29'b0, pending_host, cmd_busy, core_ready_host};
+      ADDRESS_IRQ_ENABLE[5:2]: read_word = {31'b0, irq_enable_write ? ahb_wdata[0] : fault_enable};
       ADDRESS_ARG0[5:2]: read_word = argument_write[0] ? ahb_wdata : arguments[0];
       ADDRESS_ARG1[5:2]: read_word = argument_write[1] ? ahb_wdata : arguments[1];
       ADDRESS_ARG2[5:2]: read_word = argument_write[2] ? ahb_wdata : arguments[2];
@@ -279,6 +286,24 @@
     end
   end
 
+  // data phase of an accepted write to IRQ_ENABLE
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      irq_enable_write <= 1'b0;
+    end else begin
+      irq_enable_write <= readyout_q & ~command_wait & transfer & size_ok & ahb_write & select_irq_enable;
+    end
+  end
+
+  // fault interrupt enable
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      fault_enable <= 1'b1;
+    end else if (irq_enable_write) begin
+      fault_enable <= ahb_wdata[0];
+    end
+  end
+
   assign ahb_readyout = readyout_q;
   assign ahb_resp = resp_q;
   assign ahb_rdata = rdata_q;
@@ -363,7 +388,8 @@
     end
   end
 
-  assign fault_irq = fault_irq_q;
+  // The enable acts at the port only, because fault_irq_q is also the acknowledge that the core waits for.
+  assign fault_irq = fault_irq_q & fault_enable;
 
   // ---------------------------------------------------------------------------
   // clk domain
