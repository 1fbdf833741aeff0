--- a/rtl/wiq_group_alloc.sv
+++ b/rtl/wiq_group_alloc.sv
@@ -25,23 +25,11 @@
   logic [GROUPS-1:0]     free_idle;
   logic [GROUPS-1:0]     free_alloc;
   logic [GROUPS-1:0]     free_next;
-  logic                  few_idle;
-  logic                  few_alloc;
+  logic                  none_idle;
+  logic                  none_alloc;
   logic [1:0]            open_cycles_q;
   logic                  cred_hold_q;
 
-  // test for fewer than two set bits
-  function automatic logic fewer_than_two(input logic [GROUPS-1:0] bits);
-    logic two;
-    two = 1'b0;
-    for (int i = 0; i < GROUPS; i++) begin
-      for (int j = i + 1; j < GROUPS; j++) begin
-        two = two | (bits[i] & bits[j]);
-      end
-    end
-    return ~two;
-  endfunction
-
   // index the bit that says group i is older than group j
   function automatic int age_bit(input int i, input int j);
     return (GROUPS - 1) * i - i * (i - 1) / 2 + (j - i - 1);
@@ -81,8 +69,13 @@
   // late kept_any only selects between two finished results.
   assign free_idle = free_q | (~open_match & all_zero);
   assign free_alloc = (free_q & ~head_match) | (~free_q & ~open_match & all_zero);
-  assign few_idle = fewer_than_two(free_idle);
-  assign few_alloc = fewer_than_two(free_alloc);
+
+  // Hold dispatch only when no group is free. One free group is reserve
+  // enough: an op that opens a group in cycle N saw cred_hold low in N-1, so
+  // a group was free in N-1, and none was allocated in N-1 or it would still
+  // be open in N.
+  assign none_idle = ~|free_idle;
+  assign none_alloc = ~|free_alloc;
   assign free_next = alloc ? free_alloc : free_idle;
 
   // update the free list and holds
@@ -92,7 +85,7 @@
       cred_hold_q <= 1'b1;
     end else begin
       free_q <= free_next;
-      cred_hold_q <= alloc ? few_alloc : few_idle;
+      cred_hold_q <= alloc ? none_alloc : none_idle;
     end
   end
 
