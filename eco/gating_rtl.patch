--- a/rtl/wiq_entry.sv
+++ b/rtl/wiq_entry.sv
@@ -22,6 +22,7 @@
   input  logic [WAKE_BUSES*TAG_BITS-1:0] wk_tag,
   output logic                           valid,
   output logic                           candidate,
+  output logic                           waiting,
   output logic [GROUP_BITS-1:0]          group,
   output logic [TAG_BITS-1:0]            dst_tag,
   output logic [PIDX_BITS-1:0]           payload_idx,
@@ -71,6 +72,8 @@
   end
 
   // Compare both sources with every bus
+  // The slice forces its copy of the tags to zero while none of its entries waits, so a free
+  // entry's ready bits can differ from those of an ungated compare. A write sets both.
   for (genvar bus = 0; bus < WAKE_BUSES; bus++) begin : g_bus
     assign src0_hit[bus] = wk_valid[bus] & (wk_tag[bus*TAG_BITS +: TAG_BITS] == src0_tag_q);
     assign src1_hit[bus] = wk_valid[bus] & (wk_tag[bus*TAG_BITS +: TAG_BITS] == src1_tag_q);
@@ -93,6 +96,7 @@
   // Drive the outputs
   assign valid       = valid_q;
   assign candidate   = valid_q & src0_ready_q & src1_ready_q;
+  assign waiting     = valid_q & ~(src0_ready_q & src1_ready_q);
   assign group       = group_q;
   assign dst_tag     = dst_tag_q;
   assign payload_idx = payload_idx_q;
--- a/rtl/wiq_pkg.sv
+++ b/rtl/wiq_pkg.sv
@@ -19,6 +19,10 @@
   localparam int TILE_CHAINS = 4;
   localparam int TOP_CHAINS = 11;
 
+  // wakeup gating slices
+  localparam int SLICE_ENTRIES = 8;
+  localparam int SLICES = ENTRIES / SLICE_ENTRIES;
+
   // row-hold length of the vector row, in cycles
   localparam int ROW_HOLD_CYCLES = 8;
 
--- a/rtl/wiq_tile.sv
+++ b/rtl/wiq_tile.sv
@@ -39,6 +39,9 @@
   logic [ENTRIES-1:0]                 write;
   logic [ENTRIES-1:0]                 valid;
   logic [ENTRIES-1:0]                 candidate;
+  logic [ENTRIES-1:0]                 waiting;
+  logic [SLICES-1:0]                  slice_enable;
+  logic [SLICES-1:0][WAKE_BUSES*TAG_BITS-1:0] slice_tag;
   logic [ENTRIES-1:0]                 grant_next;
   logic [ENTRIES-1:0]                 grant;
   logic                               grant_valid;
@@ -83,6 +86,14 @@
     .write    (write)
   );
 
+  // Gate each slice's copy of the tags
+  // A slice compares only while one of its entries waits for a source. An op written in this
+  // cycle is compared by the write port above, so the enable needs only the entries' flops.
+  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
+    assign slice_enable[slice] = |waiting[slice*SLICE_ENTRIES +: SLICE_ENTRIES];
+    assign slice_tag[slice]    = wk_tag & {(WAKE_BUSES*TAG_BITS){slice_enable[slice]}};
+  end
+
   // Hold the ops
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
     wiq_entry u_entry (
@@ -102,9 +113,10 @@
       .wr_src0_woken  (wr_src0_woken),
       .wr_src1_woken  (wr_src1_woken),
       .wk_valid       (wk_valid),
-      .wk_tag         (wk_tag),
+      .wk_tag         (slice_tag[entry / SLICE_ENTRIES]),
       .valid          (valid[entry]),
       .candidate      (candidate[entry]),
+      .waiting        (waiting[entry]),
       .group          (group[entry]),
       .dst_tag        (dst_tag[entry]),
       .payload_idx    (payload_idx[entry]),
