--- a/rtl/wiq_entry.sv
+++ b/rtl/wiq_entry.sv
@@ -2,6 +2,9 @@
 
 module wiq_entry
   import wiq_pkg::*;
+#(
+  parameter bit WAITING_SRC0_READY = 1'b0
+)
 (
   input  logic                           clk,
   input  logic                           rst,
@@ -96,7 +99,7 @@
   // Drive the outputs
   assign valid       = valid_q;
   assign candidate   = valid_q & src0_ready_q & src1_ready_q;
-  assign waiting     = valid_q & ~(src0_ready_q & src1_ready_q);
+  assign waiting     = valid_q & ~((src0_ready_q | WAITING_SRC0_READY) & src1_ready_q);
   assign group       = group_q;
   assign dst_tag     = dst_tag_q;
   assign payload_idx = payload_idx_q;
--- a/rtl/wiq_tile.sv
+++ b/rtl/wiq_tile.sv
@@ -2,6 +2,9 @@
 
 module wiq_tile
   import wiq_pkg::*;
+#(
+  parameter int STUCK_ENTRY = -1
+)
 (
   input  logic                           clk,
   input  logic                           rst,
@@ -96,7 +99,7 @@
 
   // Hold the ops
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
-    wiq_entry u_entry (
+    wiq_entry #(.WAITING_SRC0_READY(entry == STUCK_ENTRY)) u_entry (
       .clk            (clk),
       .rst            (rst_tile),
       .scan_en        (scan_en),
--- a/rtl/wiq_top.sv
+++ b/rtl/wiq_top.sv
@@ -394,7 +394,7 @@
     .rpt_group       (tile_rpt_group[0*GROUP_BITS +: GROUP_BITS])
   );
 
-  wiq_tile u_tile1 (
+  wiq_tile #(.STUCK_ENTRY(30)) u_tile1 (
     .clk             (clk),
     .rst             (rst_int),
     .scan_en         (scan_en),
