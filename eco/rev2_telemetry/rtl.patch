--- rev1/rtl/bank/l4lb_bank.sv
+++ rev2/rtl/bank/l4lb_bank.sv
@@ -422,21 +422,22 @@
   // ==========================================================================
 
   l4lb_bank_status u_status (
-    .clk           (clk),
-    .reset         (reset),
-    .scan_en       (scan_en),
-    .lookup_hit    (rsp_hit),
-    .lookup_miss   (rsp_inserted || rsp_refused),
-    .lookup_touch  (touch_counted),
-    .insert_update (insert_update),
-    .aged_update   (aged_update),
-    .aged_count    (aged_count),
-    .sweep_active  (age_busy),
-    .sweep_done    (sweep_done),
-    .pending_count (entry_count),
-    .touch_count   (touch_count),
-    .read_address  (compare_addr),
-    .read_data     (status_data)
+    .clk            (clk),
+    .reset          (reset),
+    .scan_en        (scan_en),
+    .lookup_hit     (rsp_hit),
+    .lookup_miss    (rsp_inserted || rsp_refused),
+    .lookup_refused (rsp_refused),
+    .lookup_touch   (touch_counted),
+    .insert_update  (insert_update),
+    .aged_update    (aged_update),
+    .aged_count     (aged_count),
+    .sweep_active   (age_busy),
+    .sweep_done     (sweep_done),
+    .pending_count  (entry_count),
+    .touch_count    (touch_count),
+    .read_address   (compare_addr),
+    .read_data      (status_data)
   );
 
   // ==========================================================================
--- rev1/rtl/bank/l4lb_bank_status.sv
+++ rev2/rtl/bank/l4lb_bank_status.sv
@@ -14,6 +14,7 @@
 
   input  logic                lookup_hit,
   input  logic                lookup_miss,
+  input  logic                lookup_refused,
   input  logic                lookup_touch,
   input  logic                insert_update,
   input  logic                aged_update,
@@ -96,10 +97,34 @@
   );
 
   // ==========================================================================
+  // Refused inserts
+  // ==========================================================================
+
+  // These flops stay on the bank's clock and hold through the data path,
+  // because no clock gate may be added to the routed bank for them.
+  logic [7:0]  refused_count;
+  logic        refused_seen;
+  logic [7:0]  refused_count_next;
+  logic        refused_seen_next;
+
+  assign refused_count_next = (lookup_refused && (refused_count != 8'hFF)) ? (refused_count + 8'd1)
+                                                                         : refused_count;
+  assign refused_seen_next  = refused_seen || lookup_refused;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      refused_count <= '0;
+      refused_seen  <= 1'b0;
+    end else begin
+      refused_count <= refused_count_next;
+      refused_seen  <= refused_seen_next;
+    end
+  end
+
+  // ==========================================================================
   // Read port
   // ==========================================================================
 
-  // Address 7 is kept free for a later register
   always_comb begin
     case (read_address)
       3'd0:    read_data = hits_next;
@@ -109,7 +134,7 @@
       3'd4:    read_data = aged_next;
       3'd5:    read_data = {sweep_active, 15'd0, sweeps_next};
       3'd6:    read_data = {20'd0, touch_count, 4'd0, 4'(pending_count)};
-      default: read_data = '0;
+      default: read_data = {refused_seen_next, 23'd0, refused_count_next};
     endcase
   end
 
