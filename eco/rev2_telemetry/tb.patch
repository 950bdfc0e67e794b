--- rev1/tb/l4lb_tb.sv
+++ rev2/tb/l4lb_tb.sv
@@ -954,6 +954,7 @@
     logic [31:0]  value;
     longint       accept;
     logic [295:0] single;
+    logic [295:0] spare;
     int           occupied;
     int           fill_banks [2] = '{2, 0};
 
@@ -977,14 +978,31 @@
         tag = b.send_flow(full[i - occupied], 1);
         b.expect_flags(tag, b.bit_of(F_INSERTED) | b.bit_of(F_HIT), b.bit_of(F_INSERTED));
       end
+      void'(b.send_config(STATUS_READ, 0, {21'h0, 3'(R_REFUSED), 6'h0, 2'(fill_banks[n])}));
       for (int i = WAYS - occupied; i < full.size(); i++) begin
         tag = b.send_flow(full[i], 1);
         b.expect_flags(tag, b.bit_of(F_SLOW_PATH) | b.bit_of(F_INSERTED), b.bit_of(F_SLOW_PATH));
+        void'(b.send_config(STATUS_READ, 0, {21'h0, 3'(R_REFUSED), 6'h0, 2'(fill_banks[n])}));
       end
       foreach (full[i]) void'(b.send_flow(full[i], 1, i % 4));
       b.drain();
     end
 
+    // REFUSED of bank 2 counts past 255 and holds there, read in the stream
+    spare = b.new_flow(2, 17);
+    b.status_read(1, R_REFUSED, value, accept);
+    check(value == 0, $sformatf("bank 1 REFUSED %h without a refused insert", value));
+    for (int i = 0; i < 300; i++) begin
+      tag = b.send_flow(spare, 1);
+      b.expect_flags(tag, b.bit_of(F_SLOW_PATH) | b.bit_of(F_INSERTED) | b.bit_of(F_HIT),
+                     b.bit_of(F_SLOW_PATH));
+      if (i % 23 == 0 || (i >= 240 && i % 4 == 0))
+        void'(b.send_config(STATUS_READ, 0, {21'h0, 3'(R_REFUSED), 6'h0, 2'd2}));
+    end
+    for (int i = 0; i < 2; i++)
+      void'(b.send_config(STATUS_READ, 0, {21'h0, 3'(R_REFUSED), 6'h0, 2'd2}));
+    b.drain();
+
     // A second set filled with gaps, then hit at random
     full.delete();
     for (int i = 0; i < WAYS + 2; i++) full.push_back(b.new_flow(0, 200));
@@ -1024,8 +1042,8 @@
     end
     b.status_read(2, R_INSERTS, value, accept);
     check(value != 0, "bank 2 INSERTS is zero");
-    b.status_read(2, 7, value, accept);
-    check(value == 0, "address_index 7 is not zero");
+    b.status_read(2, R_REFUSED, value, accept);
+    check(value == 32'h8000_00FF, $sformatf("bank 2 REFUSED %h, expected 800000ff", value));
   endtask
 
   // ==========================================================================
@@ -2548,6 +2566,11 @@
       for (int address_index = 0; address_index < 8; address_index++)
         b.status_read(bank, address_index, value, accept);
 
+    // REFUSED across each reset alone
+    b.update_vip(1, 1, 0, 64);
+    refusal_reset(3, 0, 0);
+    refusal_reset(3, 0, 1);
+
     // Tables are cleared but the member table is kept
     b.update_vip(1, 1, 0, 64);
     foreach (flows[i]) void'(b.send_flow(flows[i], 1));
@@ -2589,6 +2612,62 @@
     sweep_count_check(vips, 0);
   endtask
 
+  // A full set of live entries refuses one flow in a stream of hits and
+  // REFUSED reads. The stream ends just before the reset, so that packets
+  // are in flight, and a read held at the port during the reset is taken in
+  // the first cycle after it. An aging reset keeps the count and the flag,
+  // and a core reset clears both.
+  task automatic refusal_reset(input int bank, input int set, input bit core);
+    logic [295:0] owners [$];
+    logic [295:0] extra;
+    logic [15:0]  tag;
+    logic [15:0]  read_tag;
+    logic [31:0]  start_value;
+    logic [31:0]  expected;
+    longint       accept;
+    longint       ready_cycle;
+
+    while (set < 255 && b.model.set_occupancy(bank, set) != 0) set++;
+    for (int i = 0; i < WAYS; i++) begin
+      owners.push_back(b.new_flow(bank, set));
+      tag = b.send_flow(owners[i], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
+    end
+    extra = b.new_flow(bank, set);
+    b.drain();
+    b.status_read(bank, R_REFUSED, start_value, accept);
+
+    for (int i = 0; i < 24; i++) begin
+      tag = b.send_flow(extra, 1);
+      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                     b.bit_of(F_SLOW_PATH));
+      void'(b.send_flow(owners[i % WAYS], 1));
+      if (i % 6 == 5) void'(b.send_config(STATUS_READ, 0, {21'h0, 3'(R_REFUSED), 6'h0, 2'(bank)}));
+    end
+    b.wait_sent();
+
+    if (core) #0.3 rst_n = 0;
+    else      #0.2 aging_rst_n = 0;
+    b.cycles(60);
+    check(desc_ready === 1'b0, "desc_ready high in reset");
+    read_tag = b.send_config(STATUS_READ, 0, {21'h0, 3'(R_REFUSED), 6'h0, 2'(bank)});
+    void'(b.send_flow(extra, 1));
+    void'(b.send_config(STATUS_READ, 0, {21'h0, 3'(R_REFUSED), 6'h0, 2'(bank)}));
+    if (core) rst_n = 1;
+    else      aging_rst_n = 1;
+    while (desc_ready !== 1'b1) @(posedge clk);
+    ready_cycle = b.model.cycle;
+    b.drain();
+
+    expected = core ? 32'h0 : {1'b1, 23'h0, 8'(start_value[7:0] + 8'd24)};
+    check(b.model.result_accept[int'(read_tag)] == ready_cycle,
+          $sformatf("REFUSED read taken at %0d, ready at %0d", b.model.result_accept[int'(read_tag)],
+                    ready_cycle));
+    check(b.model.result_data[int'(read_tag)][31:0] == expected,
+          $sformatf("bank %0d REFUSED %h after the %s reset, expected %h", bank,
+                    b.model.result_data[int'(read_tag)][31:0], core ? "core" : "aging", expected));
+  endtask
+
   // ==========================================================================
   // Test: back-pressure on the result stream
   // ==========================================================================
--- rev1/tb/l4lb_tb_pkg.sv
+++ rev2/tb/l4lb_tb_pkg.sv
@@ -40,6 +40,7 @@
   localparam int R_AGED    = 4;
   localparam int R_SWEEP   = 5;
   localparam int R_QUEUES  = 6;
+  localparam int R_REFUSED = 7;
 
   localparam int WAYS = 16;
 
@@ -236,6 +237,8 @@
     longint       hits [4];
     longint       misses [4];
     longint       insert_cycles [4][$];
+    longint       refused_low [4];
+    longint       refused_high [4];
     longint       last_lookup [4];
     logic [31:0]  last_status [4][8];
     bit           status_seen [4][8];
@@ -316,8 +319,10 @@
       flows.delete();
       foreach (set_keys[i]) set_keys[i].delete();
       for (int b = 0; b < 4; b++) begin
-        hits[b]   = 0;
-        misses[b] = 0;
+        hits[b]         = 0;
+        misses[b]       = 0;
+        refused_low[b]  = 0;
+        refused_high[b] = 0;
         insert_cycles[b].delete();
         last_lookup[b] = -100000;
         for (int r = 0; r < 8; r++) begin
@@ -570,6 +575,15 @@
         if (!refused && must_refuse)
           fail($sformatf("tag %0d: insert not refused in a full set (bank %0d set %0d)",
                          packet[318:303], h.bank, h.set));
+        // The bank refuses whatever the VIP. An unconfigured VIP's refusal is
+        // not seen in its result, so it counts only between the bounds.
+        if (have_actual && configured) begin
+          refused_low[h.bank]  += longint'(refused);
+          refused_high[h.bank] += longint'(refused);
+        end else begin
+          refused_low[h.bank]  += longint'(must_refuse);
+          refused_high[h.bank] += longint'(may_refuse);
+        end
         if (refused) begin
           flags[F_SLOW_PATH] = 1;
           refused_inserts++;
@@ -850,6 +864,16 @@
           if (quiet && (value[3:0] != 0 || value[11:8] != 0))
             fail($sformatf("bank %0d QUEUES %h after 300 quiet cycles", bank, value));
         end
+        R_REFUSED: begin
+          upper = refused_high[bank] > 255 ? 255 : refused_high[bank];
+          lower = refused_low[bank] > 255 ? 255 : refused_low[bank];
+          if (!have_actual) value = {refused_low[bank] != 0, 23'h0, 8'(lower)};
+          if (value[30:8] != 0 || value[31] != (value[7:0] != 0))
+            fail($sformatf("bank %0d REFUSED %h is not a count with its flag", bank, value));
+          if (longint'(value[7:0]) > upper || longint'(value[7:0]) < lower)
+            fail($sformatf("bank %0d REFUSED count %0d outside %0d..%0d at %0d", bank, value[7:0],
+                           lower, upper, accept_cycle));
+        end
         default: begin
           return '1;
         end
