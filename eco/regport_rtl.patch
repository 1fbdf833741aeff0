diff -ruN a/rtl/wiq_regport.sv b/rtl/wiq_regport.sv
--- a/rtl/wiq_regport.sv
+++ b/rtl/wiq_regport.sv
@@ -121,9 +121,12 @@
     .q   (req_sync)
   );
 
+  // A request that the core reset interrupts after it was performed keeps
+  // req_seen_q until the request falls, so it is not performed again and its
+  // acknowledge does not drop while the reset lasts.
   always_ff @(posedge clk) begin
     if (rst_int) begin
-      req_seen_q <= 1'b0;
+      req_seen_q <= req_seen_q & req_sync;
     end else begin
       req_seen_q <= req_sync;
     end
