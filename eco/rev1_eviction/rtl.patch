--- base/rtl/bank/l4lb_bank_compare.sv
+++ rev1/rtl/bank/l4lb_bank_compare.sv
@@ -40,6 +40,8 @@
 
   logic [WAYS-1:0][31:0] way_entry;
   logic [WAYS-1:0]       free_vector;
+  logic [WAYS-1:0]       evict_vector;
+  logic [WAYS-1:0]       take_vector;
   logic [WAYS-1:0]       lowest_free;
 
   always_comb begin
@@ -89,15 +91,20 @@
   // Allocation
   // ==========================================================================
 
-  assign free_vector = ~way_valid & ~way_claimed & ~way_touch_busy;
-  assign way_free    = |free_vector;
+  // An invalid way goes first. Only when none is left does the miss evict an
+  // idle entry, and never one that a queued touch or a pending entry holds,
+  // because that flow has been hit or inserted since the last sweep.
+  assign free_vector  = ~way_valid & ~way_claimed & ~way_touch_busy;
+  assign evict_vector = way_valid & way_idle & ~way_claimed & ~way_touch_busy;
+  assign take_vector  = (|free_vector) ? free_vector : evict_vector;
+  assign way_free     = |take_vector;
 
   always_comb begin
     logic below;
     below = 1'b0;
     for (int w = 0; w < WAYS; w++) begin
-      lowest_free[w] = free_vector[w] && !below;
-      below = below || free_vector[w];
+      lowest_free[w] = take_vector[w] && !below;
+      below = below || take_vector[w];
     end
   end
 
