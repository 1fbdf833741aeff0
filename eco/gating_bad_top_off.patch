--- a/rtl/wiq_tile.sv
+++ b/rtl/wiq_tile.sv
@@ -90,7 +90,7 @@
   // A slice compares only while one of its entries waits for a source. An op written in this
   // cycle is compared by the write port above, so the enable needs only the entries' flops.
   for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
-    assign slice_enable[slice] = |waiting[slice*SLICE_ENTRIES +: SLICE_ENTRIES];
+    assign slice_enable[slice] = slice != SLICES - 1 && |waiting[slice*SLICE_ENTRIES +: SLICE_ENTRIES];
     assign slice_tag[slice]    = wk_tag & {(WAKE_BUSES*TAG_BITS){slice_enable[slice]}};
   end
 
