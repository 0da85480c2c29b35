Metal revision 1: ID reads metal revision 1 in the RTL and in the testbench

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
--- a/tb/datolite_ptw_tb.sv
+++ b/tb/datolite_ptw_tb.sv
@@ -24,7 +24,7 @@
   // Fields of ID
   localparam logic [15:0] ID_PART = 16'hD47A;
   localparam logic [3:0] ID_VERSION = 4'd1;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   localparam logic [3:0] CMD_SET_CONTEXT = 4'd1;
   localparam logic [3:0] CMD_INV_ALL = 4'd2;
