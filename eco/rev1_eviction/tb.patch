--- base/tb/l4lb_tb.sv
+++ rev1/tb/l4lb_tb.sv
@@ -679,6 +679,7 @@
         sweep_state(count, running, accept);
         busy = running[0] || running[1] || running[2] || running[3];
       end while (busy);
+      model.sweeps_stopped(accept[3]);
     endtask
 
     // Exactly one sweep in every bank, with aging stopped again before the
@@ -718,6 +719,7 @@
       for (int bank = 0; bank < 4; bank++)
         check(count[bank] == base[bank] + 1 && !running[bank],
               $sformatf("bank %0d made %0d sweeps, expected one", bank, count[bank] - base[bank]));
+      model.sweeps_stopped(accept[3]);
     endtask
 
     // BEGIN, COMMIT and END, each required to be accepted, then the filter clear
@@ -1505,6 +1507,8 @@
     touch_round();
     held_sweep_round();
     late_touch_round();
+    eviction_round(1, 90);
+    window_eviction_round(2);
   endtask
 
   // ==========================================================================
@@ -1756,6 +1760,306 @@
   endtask
 
   // ==========================================================================
+  // Eviction in a set of idle entries (R5)
+  // ==========================================================================
+
+  // Ways 0-14 of the first empty set are made idle by one sweep. Each step
+  // below takes the lowest way that is invalid, or else idle with no touch
+  // queued or in flight and no pending claim:
+  //   way 15   invalid, taken before any idle way
+  //   way 1    after a hit on way 0 has been written
+  //   way 3    the hit on way 2 compares one cycle earlier
+  //   way 5    the touch of way 4 waits behind three lookups of the bank
+  //   way 6    its own flow hits it on the next three cycles
+  //   ways 7-9 three misses on consecutive cycles
+  // The evicted flow of way 6 then misses and takes way 10 with the current
+  // version and no flag. Once every entry has been hit, the set is full of
+  // live entries and the other evicted flows are refused.
+  task automatic eviction_round(input int bank, input int set);
+    logic [295:0] owner [$];
+    logic [295:0] fresh [$];
+    logic [295:0] filler;
+    logic [15:0]  tag;
+    int           taken [$];
+    int           evicted [$];
+
+    while (set < 254 && (b.model.set_occupancy(bank, set) != 0
+                         || b.model.set_occupancy(bank, set + 1) != 0))
+      set++;
+    check(b.model.set_occupancy(bank, set) == 0 && b.model.set_occupancy(bank, set + 1) == 0,
+          $sformatf("bank %0d has no two empty sets from set %0d", bank, set));
+    for (int way = 0; way < WAYS; way++) owner.push_back(b.new_flow(bank, set));
+    for (int n = 0; n < 7; n++) fresh.push_back(b.new_flow(bank, set));
+    filler = b.new_flow(bank, set + 1);
+
+    for (int way = 0; way < WAYS - 1; way++) begin
+      tag = b.send_flow(owner[way], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
+    end
+    void'(b.send_flow(filler, 1));
+    b.drain();
+    b.one_sweep();
+
+    // Invalid way first, then a touched way is passed over
+    tag = b.send_flow(owner[15], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_INSERTED));
+    tag = b.send_flow(owner[0], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+    b.drain();
+    tag = b.send_flow(fresh[0], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_INSERTED));
+    b.drain();
+
+    // Hit, then eviction on the next cycle
+    tag = b.send_flow(owner[2], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+    tag = b.send_flow(fresh[1], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_INSERTED));
+    b.drain();
+
+    // Touch held in the queue by lookups of the same bank
+    tag = b.send_flow(owner[4], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+    for (int n = 0; n < 3; n++) void'(b.send_flow(filler, 1));
+    tag = b.send_flow(fresh[2], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_INSERTED));
+    b.drain();
+
+    // Eviction, then hits of the evicted flow before its write-back
+    tag = b.send_flow(fresh[3], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_INSERTED));
+    for (int n = 0; n < 3; n++) begin
+      tag = b.send_flow(owner[6], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_HIT));
+    end
+    b.drain();
+
+    // Misses on consecutive cycles, each past the claims of those ahead
+    for (int n = 4; n < 7; n++) begin
+      tag = b.send_flow(fresh[n], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                     b.bit_of(F_INSERTED));
+    end
+    b.drain();
+
+    // The live flow of way 6 comes back without a flag and evicts way 10
+    tag = b.send_flow(owner[6], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_INSERTED));
+    b.drain();
+
+    // Survivors hit, and the set is then full of live entries
+    taken   = '{0, 2, 4, 6, 11, 12, 13, 14, 15};
+    evicted = '{1, 3, 5, 7, 8, 9, 10};
+    foreach (taken[i]) begin
+      tag = b.send_flow(owner[taken[i]], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+    end
+    foreach (fresh[i]) begin
+      tag = b.send_flow(fresh[i], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+    end
+    b.drain();
+    foreach (evicted[i]) begin
+      tag = b.send_flow(owner[evicted[i]], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                     b.bit_of(F_SLOW_PATH));
+    end
+    b.drain();
+  endtask
+
+  // ==========================================================================
+  // Eviction around the window of a sweep step
+  // ==========================================================================
+
+  // Two full sets are made idle by one sweep and then hit again, all but
+  // ways 0-3 of set 0 in the given bank and all but way 0 of set 2 in the
+  // next. The next sweep starts on a predicted tick. In the given bank the
+  // step of set 0 reads the set one cycle before a run of four lookups of
+  // that set, which holds the step's write until the last has compared:
+  //   way 0    hit, its touch queued inside the window
+  //   way 1    first miss, passing over the touch of way 0
+  //   way 2    second miss, passing over that touch and the first claim
+  //   way 3    hit after both misses, so the step keeps it
+  // The write expires the old entries of ways 1 and 2 under their claims.
+  // In the next bank, way 0 of set 2 is hit one cycle before the write of
+  // its step, which keeps the entry and marks it idle. With aging stopped,
+  // every entry of set 0 hits and the set refuses a new flow, so the misses
+  // took ways 1 and 2 and no other. Every entry of set 2 but way 0 is hit,
+  // and a new flow then evicts way 0.
+  task automatic window_eviction_round(input int bank);
+    logic [295:0] owner [$];
+    logic [295:0] fresh [$];
+    logic [295:0] next_owner [$];
+    logic [295:0] next_fresh [$];
+    logic [15:0]  tag;
+    logic [15:0]  read_tags [$];
+    logic [15:0]  run_tags [$];
+    logic [15:0]  window_tag;
+    logic [15:0]  kept_tags [$];
+    string        kept_names [$];
+    logic [31:0]  aged_before [2];
+    logic [31:0]  value;
+    longint       accept;
+    longint       tick;
+    int           next_bank;
+    int           base [4];
+    bit           running [4];
+    longint       reads [4];
+    int           visible;
+
+    next_bank = (bank + 1) % 4;
+    restart_core();
+    b.update_vip(1, 1, 0, 32);
+    for (int way = 0; way < WAYS; way++) begin
+      owner.push_back(b.new_flow(bank, 0));
+      next_owner.push_back(b.new_flow(next_bank, 2));
+    end
+    for (int n = 0; n < 3; n++) fresh.push_back(b.new_flow(bank, 0));
+    for (int n = 0; n < 2; n++) next_fresh.push_back(b.new_flow(next_bank, 2));
+    for (int way = 0; way < WAYS; way++) begin
+      tag = b.send_flow(owner[way], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
+      tag = b.send_flow(next_owner[way], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
+    end
+    b.drain();
+    b.one_sweep();
+    for (int way = 1; way < WAYS; way++) begin
+      if (way >= 4) begin
+        tag = b.send_flow(owner[way], 1);
+        b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+      end
+      tag = b.send_flow(next_owner[way], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+    end
+    b.drain();
+    b.status_read(bank, R_AGED, aged_before[0], accept);
+    b.status_read(next_bank, R_AGED, aged_before[1], accept);
+    b.sweep_state(base, running, reads);
+
+    // Period of two ticks, set between ticks. SWEEP reads of a third bank
+    // fill positions -4 to 1 and 6 to 7, the run takes positions 2 to 5 and
+    // the hit of the next bank position 8, where that bank's step of set 2
+    // has read the set.
+    wait_tick_gap();
+    b.config_now(AGING_SET, 0, 2, 0, 0);
+    tick = cycle_after(tick_times[$] + 2.0 * TICK_NS);
+    wait_for_cycle(tick - 5);
+    for (int position = -4; position <= 1; position++)
+      read_tags.push_back(b.send_config(STATUS_READ, 0,
+                                        {21'h0, 3'(R_SWEEP), 6'h0, 2'((bank + 2) % 4)}));
+    run_tags.push_back(b.send_flow(owner[0], 1));
+    run_tags.push_back(b.send_flow(fresh[0], 1));
+    run_tags.push_back(b.send_flow(fresh[1], 1));
+    run_tags.push_back(b.send_flow(owner[3], 1));
+    for (int position = 6; position <= 7; position++)
+      read_tags.push_back(b.send_config(STATUS_READ, 0,
+                                        {21'h0, 3'(R_SWEEP), 6'h0, 2'((bank + 2) % 4)}));
+    window_tag = b.send_flow(next_owner[0], 1);
+    b.expect_flags(run_tags[0], b.bit_of(F_HIT), b.bit_of(F_HIT));
+    b.expect_flags(run_tags[1], b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_INSERTED));
+    b.expect_flags(run_tags[2], b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_INSERTED));
+    b.expect_flags(run_tags[3], b.bit_of(F_HIT), b.bit_of(F_HIT));
+    b.expect_flags(window_tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+    b.drain();
+
+    // Placement against the sweep's start
+    visible = 8;
+    foreach (read_tags[i]) begin
+      int position;
+      position = i < 6 ? i - 4 : i;
+      check(b.model.result_accept[int'(read_tags[i])] == tick + position,
+            $sformatf("window: SWEEP read at position %0d accepted at %0d, planned %0d", position,
+                      b.model.result_accept[int'(read_tags[i])], tick + position));
+      if (b.model.result_data[int'(read_tags[i])][31] && visible == 8) visible = position;
+    end
+    foreach (run_tags[i])
+      check(b.model.result_accept[int'(run_tags[i])] == tick + i + 2,
+            $sformatf("window: lookup at position %0d accepted at %0d, planned %0d", i + 2,
+                      b.model.result_accept[int'(run_tags[i])], tick + i + 2));
+    check(b.model.result_accept[int'(window_tag)] == tick + 8,
+          $sformatf("window: lookup at position 8 accepted at %0d, planned %0d",
+                    b.model.result_accept[int'(window_tag)], tick + 8));
+    $display("INFO: window lookups at positions 2 to 5 and 8, sweep first seen at position %0d",
+             visible);
+
+    // Ways 1 and 2 expired under their claims, way 0 of set 2 kept
+    b.end_sweep(base);
+    b.status_read(bank, R_AGED, value, accept);
+    check(value - aged_before[0] == 2,
+          $sformatf("window: bank %0d aged %0d entries in the sweep, expected 2 under the claims (sweep first seen at position %0d)",
+                    bank, value - aged_before[0], visible));
+    b.status_read(next_bank, R_AGED, value, accept);
+    check(value - aged_before[1] == 0,
+          $sformatf("window: bank %0d aged %0d entries in the sweep, expected none (sweep first seen at position %0d)",
+                    next_bank, value - aged_before[1], visible));
+
+    // Set 0: both window hits kept, the misses in ways 1 and 2, no way free
+    foreach (owner[way]) begin
+      if (way == 1 || way == 2) continue;
+      kept_tags.push_back(b.send_flow(owner[way], 1));
+      kept_names.push_back($sformatf("way %0d", way));
+    end
+    for (int n = 0; n < 2; n++) begin
+      kept_tags.push_back(b.send_flow(fresh[n], 1));
+      kept_names.push_back(n == 0 ? "the first miss" : "the second miss");
+    end
+    b.drain();
+    foreach (kept_tags[i])
+      check(outcome(kept_tags[i]) == "hit",
+            $sformatf("window: %s of bank %0d set 0 %s after the sweep, expected a hit",
+                      kept_names[i], bank, outcome(kept_tags[i])));
+    tag = b.send_flow(fresh[2], 1);
+    b.drain();
+    check(outcome(tag) == "refused",
+          $sformatf("window: a new flow %s in bank %0d set 0 after the sweep, expected refused",
+                    outcome(tag), bank));
+    for (int way = 1; way < 3; way++) begin
+      tag = b.send_flow(owner[way], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                     b.bit_of(F_SLOW_PATH));
+    end
+
+    // Set 2: way 0, hit one cycle before the write, is the only idle way
+    for (int way = 1; way < WAYS; way++) begin
+      tag = b.send_flow(next_owner[way], 1);
+      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+    end
+    b.drain();
+    tag = b.send_flow(next_fresh[0], 1);
+    b.drain();
+    check(outcome(tag) == "inserted",
+          $sformatf("window: a new flow %s in bank %0d set 2 with way 0 idle, expected inserted",
+                    outcome(tag), next_bank));
+    tag = b.send_flow(next_fresh[1], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_SLOW_PATH));
+    tag = b.send_flow(next_owner[0], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
+                   b.bit_of(F_SLOW_PATH));
+    tag = b.send_flow(next_fresh[0], 1);
+    b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
+    b.drain();
+  endtask
+
+  // Outcome of a lookup from its result flags
+  function automatic string outcome(input logic [15:0] tag);
+    logic [9:0] flags;
+    flags = b.model.result_data[int'(tag)][159:150];
+    if (flags[F_HIT])      return "hit";
+    if (flags[F_INSERTED]) return "inserted";
+    return "refused";
+  endfunction
+
+  // ==========================================================================
   // Way 0 freed under a pending entry of the first row
   // ==========================================================================
 
--- base/tb/l4lb_tb_pkg.sv
+++ rev1/tb/l4lb_tb_pkg.sv
@@ -193,6 +193,8 @@
     longint       transient_until;
     bit           bound_valid;
     logic [5:0]   bound_version;
+    longint       insert_cycle;
+    longint       evict_mark;
   } flow_t;
 
   class engine_model;
@@ -224,6 +226,7 @@
     bit           aging_possible;
     longint       aging_first_cycle;
     int           period_min;
+    longint       idle_free_since;
 
     // Flows
     flow_t        flows [logic [33:0]];
@@ -309,6 +312,7 @@
       aging_possible    = 0;
       aging_first_cycle = 0;
       period_min        = 0;
+      idle_free_since   = 0;
       flows.delete();
       foreach (set_keys[i]) set_keys[i].delete();
       for (int b = 0; b < 4; b++) begin
@@ -343,6 +347,18 @@
       return cycle - f.last_use > hold_cycles();
     endfunction
 
+    // Only a sweep sets an idle bit. An entry inserted after the sweeps were
+    // last seen stopped, with aging still off, is not idle, so no miss can
+    // evict it.
+    function bit may_be_idle(input flow_t f);
+      return period != 0 || f.insert_cycle <= idle_free_since;
+    endfunction
+
+    // Sweeps are stopped, as seen by status reads that ended at this cycle
+    function void sweeps_stopped(input longint cycle);
+      if (period == 0) idle_free_since = cycle;
+    endfunction
+
     function bit filter_set(input hash_t h);
       return (filter[filter_macro(h)][h.index0[13:6]] & filter_mask(h)) == filter_mask(h);
     endfunction
@@ -477,6 +493,8 @@
         f.transient_until = 0;
         f.bound_valid     = 0;
         f.bound_version   = 0;
+        f.insert_cycle    = 0;
+        f.evict_mark      = -1;
         flows[key] = f;
         set_keys[set_index].push_back(key);
       end
@@ -484,9 +502,13 @@
       if (f.value != packet[295:0])
         fail($sformatf("testbench drove two tuples with one digest, key %h", key));
 
-      // Hit or miss
+      // Hit or miss. A flow that an insert may have evicted is not required
+      // to hit until a later hit shows that its entry outlived the write-back.
+      if (have_actual && f.evict_mark >= 0 && f.present && actual[150 + F_HIT]
+          && accept_cycle > f.evict_mark + 300)
+        f.evict_mark = -1;
       may_hit  = f.present || (f.transient && accept_cycle < f.transient_until);
-      must_hit = f.present && !may_be_gone(f, accept_cycle);
+      must_hit = f.present && !may_be_gone(f, accept_cycle) && f.evict_mark < 0;
       hit      = have_actual ? actual[150 + F_HIT] : f.present;
       if (hit && !may_hit)
         fail($sformatf("tag %0d: hit for a flow with no entry (bank %0d set %0d)",
@@ -528,7 +550,9 @@
           if (other == key) continue;
           if (flows[other].present) begin
             upper++;
-            if (!may_be_gone(flows[other], accept_cycle)) lower++;
+            if (!may_be_gone(flows[other], accept_cycle) && flows[other].evict_mark < 0
+                && !may_be_idle(flows[other]))
+              lower++;
           end else if (flows[other].transient && accept_cycle < flows[other].transient_until) begin
             upper++;
           end
@@ -590,10 +614,13 @@
         f.last_use = accept_cycle;
       end else if (!hit) begin
         if (!refused && configured) begin
-          f.present  = 1;
-          f.version  = version;
-          f.last_use = accept_cycle;
+          f.present      = 1;
+          f.version      = version;
+          f.last_use     = accept_cycle;
+          f.insert_cycle = accept_cycle;
+          f.evict_mark   = -1;
           insert_cycles[h.bank].push_back(accept_cycle);
+          if (may_refuse) mark_evictable(set_index, key, accept_cycle);
         end
         if (!configured) begin
           f.transient       = 1;
@@ -619,6 +646,18 @@
       flows[key] = f;
     endfunction
 
+    // An insert into a set that may have been full may have evicted any idle
+    // entry of it
+    function void mark_evictable(input int set_index, input logic [33:0] key,
+                                 input longint cycle);
+      foreach (set_keys[set_index][i]) begin
+        logic [33:0] other;
+        other = set_keys[set_index][i];
+        if (other != key && flows[other].present && may_be_idle(flows[other]))
+          flows[other].evict_mark = cycle;
+      end
+    endfunction
+
     function void configure(input logic [383:0] packet, input longint accept_cycle,
                             input longint result_cycle, input bit have_actual,
                             input logic [159:0] actual, output logic [159:0] expected,
@@ -658,6 +697,7 @@
         AGING_SET: begin
           if (arg_a[23:0] == 0 && period != 0) period_zero_since = result_cycle;
           period = arg_a[23:0];
+          if (period != 0) idle_free_since = 64'h7FFF_FFFF_FFFF_FFFF;
           if (period != 0) begin
             if (!aging_possible) aging_first_cycle = accept_cycle;
             aging_possible = 1;
