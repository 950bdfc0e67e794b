// ============================================================================
// l4lb_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module l4lb_tb;

  import l4lb_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real          period_ns;
  string        test;
  int           seed;
  longint       timeout_cycles;

  logic         clk;
  logic         rst_n;
  logic         aging_clk;
  logic         aging_rst_n;

  logic         desc_valid;
  logic         desc_ready;
  logic [383:0] desc_data;
  logic         res_valid;
  logic         res_ready;
  logic [159:0] res_data;
  logic [28:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test)) test = "table";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 400000;
  end

  localparam real CLOCK_START_NS = 0.1;
  localparam real AGING_HALF_NS  = 3.2;
  localparam real TICK_NS        = 128.0 * AGING_HALF_NS;

  initial begin
    clk = 0;
    #(CLOCK_START_NS);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    aging_clk = 0;
    #0.37;
    forever #(AGING_HALF_NS) aging_clk = ~aging_clk;
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  l4lb_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aging_clk   (aging_clk),
    .aging_rst_n (aging_rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .scan_en     (1'b0),
    .scan_in     (29'h0),
    .scan_out    (scan_out)
  );

  l4lb_tb_scoreboard u_scoreboard (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // ==========================================================================
  // Descriptor driver
  // ==========================================================================

  l4lb_tb_if bus (
    .clk        (clk),
    .desc_valid (desc_valid)
  );

  typedef class bench;
  bench         b;
  int           hold_count;

  initial begin
    desc_valid  = 0;
    desc_data   = '0;
    hold_count  = 0;
  end

  always @(posedge clk) begin
    bit free;
    free = !desc_valid || desc_ready === 1'b1;
    if (free) begin
      if (hold_count > 0) begin
        hold_count <= hold_count - 1;
        desc_valid <= 0;
      end else if (b != null && b.tx_queue.size() != 0) begin
        desc_valid <= 1;
        desc_data  <= b.tx_queue.pop_front();
        hold_count <= b.tx_gap.pop_front();
      end else begin
        desc_valid <= 0;
      end
    end
  end

  // ==========================================================================
  // Result stream
  // ==========================================================================

  int res_ready_pct;

  initial begin
    res_ready     = 1;
    res_ready_pct = 100;
  end

  always @(posedge clk) begin
    if (res_ready_pct >= 100)   res_ready <= 1;
    else if (res_ready_pct <= 0) res_ready <= 0;
    else                         res_ready <= ($urandom % 100) < res_ready_pct;
  end

  // ==========================================================================
  // Reset entry at the ports
  // ==========================================================================

  // Edges are numbered from the first one that samples rst_n low (E1).
  // Port state on the edge before it (E0) is kept for the reports.
  int           entry_edge;
  int           entry_taken [$];
  int           entry_results;
  logic         entry_offered;
  logic         entry_ready;

  initial begin
    entry_edge    = 0;
    entry_results = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      entry_edge    = 0;
      entry_offered <= desc_valid;
      entry_ready   <= desc_ready;
    end else begin
      entry_edge = entry_edge + 1;
      if (entry_edge == 1) begin
        entry_taken.delete();
        entry_results = 0;
      end
      if (desc_valid && desc_ready === 1'b1) entry_taken.push_back(entry_edge);
      if (res_valid === 1'b1 && res_ready === 1'b1) entry_results++;
    end
  end

  // ==========================================================================
  // Time-base model
  // ==========================================================================

  // Tick times are taken at the toggle's flip in the aging domain, and only
  // flips made outside the aging reset count as ticks.
  logic [1:0]   aging_sync;
  int           divider;
  logic         toggle_model;
  longint       tick_cycles [$];
  realtime      tick_times [$];

  initial begin
    aging_sync   = 0;
    divider      = 0;
    toggle_model = 0;
  end

  always @(posedge aging_clk) begin
    aging_sync <= {aging_sync[0], aging_rst_n};
    if (!aging_sync[1]) begin
      divider      <= 0;
      toggle_model <= 0;
    end else if (divider == 63) begin
      divider      <= 0;
      toggle_model <= ~toggle_model;
      tick_cycles.push_back(b.model.cycle);
      tick_times.push_back($realtime);
    end else begin
      divider <= divider + 1;
    end
  end

  // ==========================================================================
  // Watchdog and verdict
  // ==========================================================================

  always @(posedge clk) begin
    if (b.model.cycle > timeout_cycles) begin
      $display("BENCH ERROR: watchdog expired after %0d cycles in test %s",
               b.model.cycle, test);
      $display("BENCH FAIL");
      $finish;
    end
    if (u_scoreboard.errors() > 40) begin
      $display("BENCH ERROR: too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  end

  function void check(input bit condition, input string text);
    if (!condition) u_scoreboard.fail(text);
  endfunction

  // ==========================================================================
  // Stimulus routines
  // ==========================================================================

  // ==========================================================================
  // Stimulus routines
  // ==========================================================================

  typedef struct {
    logic [15:0] first;
    logic [15:0] second;
    int          distance;
  } pair_t;

  // Routines are class methods, so that each is compiled once and not copied
  // into every test that calls it
  class bench;

    virtual l4lb_tb_if vif;
    engine_model       model;
    logic [383:0]      tx_queue [$];
    int                tx_gap [$];
    logic [15:0]       tag_counter;
    int unsigned       flow_number;
    int                seed;
    logic [295:0]      keep_flows [$];
    int                keep_vips [$];
    bit                keep_on;
    int                keep_interval;
    pair_t             pairs [$];
    int                poll_vip;

    function new(virtual l4lb_tb_if bus, engine_model scoreboard_model, int run_seed);
      vif           = bus;
      model         = scoreboard_model;
      seed          = run_seed;
      tag_counter   = 0;
      flow_number   = 0;
      keep_on       = 0;
      keep_interval = 150;
      poll_vip      = 0;
    endfunction

    function void check(input bit condition, input string text);
      if (!condition) model.fail($sformatf("cycle %0d: %s", model.cycle, text));
    endfunction

    function logic [15:0] next_tag();
      tag_counter = tag_counter + 1;
      return tag_counter;
    endfunction

    task cycles(input int count);
      repeat (count) @(posedge vif.clk);
    endtask

    function void push(input logic [383:0] packet, input int gap);
      tx_queue.push_back(packet);
      tx_gap.push_back(gap);
    endfunction

    function logic [15:0] send_flow(input logic [295:0] value, input int vip, input int gap = 0);
      logic [15:0] tag;
      tag = next_tag();
      push(make_descriptor(value, vip, tag), gap);
      return tag;
    endfunction

    function logic [15:0] send_config(input logic [3:0] kind, input int vip,
                                      input logic [31:0] arg_a, input logic [31:0] arg_b = 0,
                                      input logic [127:0] data = 0, input int gap = 0);
      logic [15:0] tag;
      tag = next_tag();
      push(make_config(kind, vip, tag, arg_a, arg_b, data), gap);
      return tag;
    endfunction

    task wait_sent();
      while (tx_queue.size() != 0 || vif.desc_valid) @(posedge vif.clk);
    endtask

    task drain();
      wait_sent();
      while (model.in_flight != 0) @(posedge vif.clk);
      cycles(2);
    endtask

    task wait_result(input logic [15:0] tag, output logic [159:0] result);
      while (!model.has_result(tag)) @(posedge vif.clk);
      result = model.result_data[int'(tag)];
    endtask

    function void expect_flags(input logic [15:0] tag, input logic [9:0] mask,
                               input logic [9:0] flags);
      model.expect_result(tag, mask, flags);
    endfunction

    function logic [9:0] bit_of(input int position);
      return 10'(1) << position;
    endfunction

    // Configuration packet with a required outcome
    task config_now(input logic [3:0] kind, input int vip, input logic [31:0] arg_a,
                              input logic [31:0] arg_b, input bit refused);
      logic [15:0]  tag;
      logic [159:0] result;
      tag = send_config(kind, vip, arg_a, arg_b);
      expect_flags(tag, bit_of(F_REFUSED), refused ? bit_of(F_REFUSED) : 10'h0);
      wait_result(tag, result);
    endtask

    task status_read(input int bank, input int address_index, output logic [31:0] value,
                               output longint accept);
      logic [15:0]  tag;
      logic [159:0] result;
      tag = send_config(STATUS_READ, poll_vip, {21'h0, 3'(address_index), 6'h0, 2'(bank)});
      wait_result(tag, result);
      value  = result[31:0];
      accept = model.result_accept[int'(tag)];
    endtask

    task write_members();
      for (int index = 0; index < 512; index++)
        void'(send_config(MEMBER_WRITE, 0, index, 0, member_address(index)));
      drain();
    endtask

    // A whole update with every step accepted
    task update_vip(input int vip, input int version, input int base, input int count);
      config_now(UPDATE_BEGIN, vip, version, 0, 0);
      config_now(POOL_WRITE, vip, version, (count << 16) | base, 0);
      config_now(UPDATE_COMMIT, vip, 0, 0, 0);
      config_now(UPDATE_END, vip, 0, 0, 0);
      // Filter clear
      cycles(300);
    endtask


    // New tuple, optionally in one bank and set
    function logic [295:0] new_flow(input int bank = -1, input int set = -1);
      logic [295:0] value;
      hash_t        h;
      bit           found;
      found = 0;
      while (!found) begin
        flow_number = flow_number + 1;
        value = make_tuple(flow_number, seed);
        h = hash_tuple(value);
        found = (bank < 0 || int'(h.bank) == bank)
             && (set < 0 || int'(h.set) == set)
             && !model.flows.exists(flow_key(h));
      end
      return value;
    endfunction

    // A new target flow and the flows whose misses set its filter bits, all
    // three or, with two_of_three, two of them and the third in the same row
    // of another macro and in another row of the target's macro. Returns the
    // target's macro x 256 + row, or -1. Candidates take a salt of their own,
    // so the main flow stream is unchanged.
    function int filter_case(input bit two_of_three, input int avoid, input int candidates,
                             output logic [295:0] target, output logic [295:0] setters [$]);
      logic [295:0] values [$];
      logic [63:0]  masks [$];
      int           places [$];
      int           by_place [int][$];
      logic [295:0] value;
      hash_t        h;
      logic [63:0]  third;
      logic [63:0]  missing;
      int           other_macro;
      int           other_row;
      int           bucket [$];

      for (int number = 0; number < candidates; number++) begin
        value = make_tuple(number, 32'h0F17_0000 + 32'(seed));
        h = hash_tuple(value);
        if (model.flows.exists(flow_key(h))) continue;
        values.push_back(value);
        masks.push_back(filter_mask(h));
        places.push_back(filter_macro(h) * 256 + int'(h.index0[13:6]));
        by_place[places[$]].push_back(values.size() - 1);
      end

      foreach (values[t]) begin
        if ($countones(masks[t]) != 3 || places[t] == avoid) continue;
        if ((model.filter[places[t] / 256][places[t] % 256] & masks[t]) != 0) continue;
        third   = two_of_three ? (masks[t] & -masks[t]) : 64'd0;
        missing = masks[t] & ~third;
        setters.delete();
        bucket = by_place[places[t]];
        foreach (bucket[i]) begin
          if (bucket[i] != t && (masks[bucket[i]] & missing) != 0 && (masks[bucket[i]] & third) == 0) begin
            setters.push_back(values[bucket[i]]);
            missing &= ~masks[bucket[i]];
          end
        end
        if (missing != 0) continue;

        if (two_of_three) begin
          other_macro = -1;
          other_row   = -1;
          foreach (values[k]) begin
            if ((masks[k] & third) == 0 || places[k] == avoid) continue;
            if (other_macro < 0 && places[k] % 256 == places[t] % 256
                && places[k] / 256 != places[t] / 256)
              other_macro = k;
            if (other_row < 0 && places[k] / 256 == places[t] / 256
                && places[k] % 256 != places[t] % 256)
              other_row = k;
          end
          if (other_macro < 0 || other_row < 0) continue;
          setters.push_back(values[other_macro]);
          setters.push_back(values[other_row]);
        end
        target = values[t];
        return places[t];
      end
      return -1;
    endfunction

    // Refused-insert flows of one full set, per_macro in each macro and each
    // in a row of its own, and for each a run of eight writes that must leave
    // its bits in place. Five writes to the next macro hold the queue, so the
    // last three, two to other rows of the flow's macro and one to its row,
    // wait behind them and would leave on consecutive edges if the engine did
    // not wait for its own write. The third read would then return the first
    // row, which lacks a bit of the refused flow that the last write does not
    // set.
    function int refused_rows(input int bank, input int set, input int per_macro,
                              input int avoid [$], output logic [295:0] refused [$],
                              output logic [295:0] writes [$]);
      logic [295:0] values [$];
      logic [63:0]  masks [$];
      int           places [$];
      int           by_place [int][$];
      int           by_macro [int][$];
      int           targets [$];
      int           lasts [$];
      int           bucket [$];
      int           run [$];
      bit           used [int];
      bit           kept [int];
      bit           keys [logic [33:0]];
      logic [295:0] value;
      hash_t        h;
      int           place;
      int           macro;
      int           row;
      int           found [3];
      logic [63:0]  need;

      refused.delete();
      writes.delete();
      foreach (avoid[i]) kept[avoid[i]] = 1;

      // Candidates, and flows of the full set until each macro has a few spare
      for (int number = 0; number < 400000; number++) begin
        if (values.size() - targets.size() >= 12000
            && found[0] > per_macro + 2 && found[1] > per_macro + 2 && found[2] > per_macro + 2)
          break;
        value = make_tuple(number, 32'h0E5D_0000 + 32'(seed));
        h = hash_tuple(value);
        if (model.flows.exists(flow_key(h)) || keys.exists(flow_key(h))) continue;
        if ((int'(h.bank) != bank || int'(h.set) != set) && values.size() - targets.size() >= 12000)
          continue;
        if (int'(h.bank) == bank && int'(h.set) == set) found[filter_macro(h)]++;
        keys[flow_key(h)] = 1;
        values.push_back(value);
        masks.push_back(filter_mask(h));
        places.push_back(filter_macro(h) * 256 + int'(h.index0[13:6]));
        if (int'(h.bank) == bank && int'(h.set) == set) begin
          targets.push_back(values.size() - 1);
        end else begin
          by_place[places[$]].push_back(values.size() - 1);
          by_macro[places[$] / 256].push_back(values.size() - 1);
        end
      end

      // Refused flows, each with a last write to its row
      found = '{0, 0, 0};
      foreach (targets[t]) begin
        int last;
        place = places[targets[t]];
        macro = place / 256;
        need  = masks[targets[t]];
        if (found[macro] >= per_macro || kept.exists(place)) continue;
        if ((model.filter[macro][place % 256] & need) == need || !by_place.exists(place)) continue;
        bucket = by_place[place];
        last   = -1;
        foreach (bucket[i])
          if (last < 0 && (masks[bucket[i]] & need) != need) last = bucket[i];
        if (last < 0) continue;
        found[macro]++;
        kept[place] = 1;
        used[last]  = 1;
        refused.push_back(values[targets[t]]);
        lasts.push_back(last);
      end

      // Runs
      foreach (lasts[i]) begin
        h     = hash_tuple(refused[i]);
        macro = filter_macro(h);
        row   = int'(h.index0[13:6]);
        need  = filter_mask(h) & ~masks[lasts[i]];
        run.delete();
        bucket = by_macro[(macro + 1) % 3];
        foreach (bucket[k])
          if (run.size() < 5 && !used.exists(bucket[k]) && !kept.exists(places[bucket[k]]))
            run.push_back(bucket[k]);
        bucket = by_macro[macro];
        foreach (bucket[k])
          if (run.size() >= 5 && run.size() < 7 && !used.exists(bucket[k])
              && !kept.exists(places[bucket[k]]) && places[bucket[k]] % 256 != row
              && ((model.filter[macro][places[bucket[k]] % 256] | masks[bucket[k]]) & need) != need)
            run.push_back(bucket[k]);
        if (run.size() < 7) return -1;
        run.push_back(lasts[i]);
        foreach (run[k]) begin
          used[run[k]] = 1;
          kept[places[run[k]]] = 1;
          writes.push_back(values[run[k]]);
        end
      end
      return refused.size();
    endfunction

    // A new flow in each listed place whose three bits the misses of other
    // new flows in that place set
    function bit cover_cases(input int wanted [$], output logic [295:0] targets [$],
                             output logic [295:0] setters [$]);
      logic [295:0] values [$];
      logic [63:0]  masks [$];
      int           by_place [int][$];
      int           bucket [$];
      int           chosen [$];
      bit           keys [logic [33:0]];
      logic [295:0] value;
      hash_t        h;
      int           place;
      int           full;
      logic [63:0]  missing;
      bit           found;

      targets.delete();
      setters.delete();
      foreach (wanted[i]) by_place[wanted[i]] = {};

      // Candidates, about 24 a place
      full = 0;
      for (int number = 0; number < 200000 && full < wanted.size(); number++) begin
        value = make_tuple(number, 32'h5A1E_0000 + 32'(seed));
        h     = hash_tuple(value);
        place = filter_macro(h) * 256 + int'(h.index0[13:6]);
        if (!by_place.exists(place) || model.flows.exists(flow_key(h)) || keys.exists(flow_key(h)))
          continue;
        keys[flow_key(h)] = 1;
        values.push_back(value);
        masks.push_back(filter_mask(h));
        by_place[place].push_back(values.size() - 1);
        if (by_place[place].size() == 24) full++;
      end

      // Target and setters of each place
      foreach (wanted[w]) begin
        bucket = by_place[wanted[w]];
        found  = 0;
        foreach (bucket[t]) begin
          if (found || $countones(masks[bucket[t]]) != 3) continue;
          missing = masks[bucket[t]];
          chosen.delete();
          foreach (bucket[k])
            if (k != t && (masks[bucket[k]] & missing) != 0) begin
              chosen.push_back(bucket[k]);
              missing &= ~masks[bucket[k]];
            end
          if (missing != 0) continue;
          found = 1;
          targets.push_back(values[bucket[t]]);
          foreach (chosen[k]) setters.push_back(values[chosen[k]]);
        end
        if (!found) return 0;
      end
      return 1;
    endfunction

    task keep_pause();
      keep_on = 0;
      drain();
    endtask

    // Sweeps
    task sweep_state(output int count [4], output bit running [4],
                               output longint accept [4]);
      logic [31:0] value;
      for (int bank = 0; bank < 4; bank++) begin
        status_read(bank, R_SWEEP, value, accept[bank]);
        count[bank]   = int'(value[15:0]);
        running[bank] = value[31];
      end
    endtask

    // Waits for the given number of whole sweeps in every bank that start
    // after this call, and returns when the first status read was taken
    task wait_sweeps(input int needed, output longint start [4]);
      int     base [4];
      bit     running [4];
      int     count [4];
      bit     done;
      longint accept [4];
      longint limit;
      sweep_state(base, running, start);
      limit = model.cycle + 60000 * needed;
      do begin
        cycles(200);
        sweep_state(count, running, accept);
        done = 1;
        for (int bank = 0; bank < 4; bank++)
          if (count[bank] < base[bank] + needed + int'(running[bank] && count[bank] == base[bank]))
            done = 0;
        if (model.cycle > limit) begin
          model.fail("sweeps did not complete");
          done = 1;
        end
      end while (!done);
    endtask

    // Entries not hit since the reads were taken are gone after two sweeps
    task age_out();
      longint start [4];
      bit     was_on;
      int     gone;
      was_on = keep_on;
      wait_sweeps(3, start);
      keep_pause();
      gone = 0;
      for (int bank = 0; bank < 4; bank++)
        gone += model.expire_before(bank, start[bank]);
      $display("INFO: %0d entries aged out at cycle %0d", gone, model.cycle);
      keep_on = was_on;
    endtask

    task stop_aging();
      int     count [4];
      bit     running [4];
      longint accept [4];
      bit     busy;
      config_now(AGING_SET, poll_vip, 0, 0, 0);
      do begin
        cycles(100);
        sweep_state(count, running, accept);
        busy = running[0] || running[1] || running[2] || running[3];
      end while (busy);
    endtask

    // Exactly one sweep in every bank, with aging stopped again before the
    // next one can start (period 2 leaves some 800 cycles for the stop)
    task one_sweep();
      int     base [4];
      bit     running [4];
      longint accept [4];
      sweep_state(base, running, accept);
      for (int bank = 0; bank < 4; bank++)
        check(!running[bank], $sformatf("bank %0d sweeping before the sweep was started", bank));
      config_now(AGING_SET, poll_vip, 2, 0, 0);
      end_sweep(base);
    endtask

    // Waits for one sweep past the given counts in every bank, then stops aging
    task end_sweep(input int base [4]);
      int     count [4];
      bit     running [4];
      longint accept [4];
      bit     done;
      longint limit;
      limit = model.cycle + 8000;
      do begin
        cycles(100);
        sweep_state(count, running, accept);
        done = 1;
        for (int bank = 0; bank < 4; bank++)
          if (count[bank] == base[bank] || running[bank]) done = 0;
        if (model.cycle > limit) begin
          model.fail("sweep did not complete");
          done = 1;
        end
      end while (!done);
      config_now(AGING_SET, poll_vip, 0, 0, 0);
      sweep_state(count, running, accept);
      for (int bank = 0; bank < 4; bank++)
        check(count[bank] == base[bank] + 1 && !running[bank],
              $sformatf("bank %0d made %0d sweeps, expected one", bank, count[bank] - base[bank]));
    endtask

    // BEGIN, COMMIT and END, each required to be accepted, then the filter clear
    task quick_update(input int vip, input int version);
      logic [15:0]  tag;
      logic [159:0] result;
      tag = send_config(UPDATE_BEGIN, vip, version);
      expect_flags(tag, bit_of(F_REFUSED), 10'h0);
      tag = send_config(UPDATE_COMMIT, vip, 0);
      expect_flags(tag, bit_of(F_REFUSED), 10'h0);
      tag = send_config(UPDATE_END, vip, 0);
      expect_flags(tag, bit_of(F_REFUSED), 10'h0);
      wait_result(tag, result);
      cycles(285);
    endtask

    // Each listed VIP must accept an update as given, with aging stopped
    task update_pass(input int vips [$], input int version);
      foreach (vips[i]) quick_update(vips[i], version);
    endtask

    // Sweep count of every VIP reaches three
    task settle_sweeps();
      longint start [4];
      config_now(AGING_SET, 0, 1, 0, 0);
      wait_sweeps(4, start);
      stop_aging();
    endtask

    // Measurement
    // Sends descriptors back to back and returns the accepted share in percent
    task traffic(input int packets, input int new_pct, input int vip_low,
                           input int vip_count, inout logic [295:0] active [$],
                           inout int active_vip [$], output real percent);
      logic [295:0] value;
      logic [15:0]  first;
      logic [15:0]  last;
      int           vip;
      int           pick;
      drain();
      for (int i = 0; i < packets; i++) begin
        if (active.size() == 0 || ($urandom % 100) < new_pct) begin
          value = new_flow();
          vip   = vip_low + int'($urandom % vip_count);
          active.push_back(value);
          active_vip.push_back(vip);
          if (active.size() > 4000) begin
            void'(active.pop_front());
            void'(active_vip.pop_front());
          end
        end else begin
          pick  = int'($urandom % active.size());
          value = active[pick];
          vip   = active_vip[pick];
        end
        last = send_flow(value, vip);
        if (i == 0) first = last;
      end
      drain();
      percent = 100.0 * real'(packets) / real'(model.result_accept[int'(last)]
                                                - model.result_accept[int'(first)] + 1);
    endtask

    function logic [15:0] send_pair(input logic [295:0] value, input int vip, input int distance,
                                    input logic [295:0] filler, input int filler_vip);
      pair_t pair;
      pair.first = send_flow(value, vip);
      for (int i = 1; i < distance; i++) void'(send_flow(filler, filler_vip));
      pair.second   = send_flow(value, vip);
      pair.distance = distance;
      pairs.push_back(pair);
      expect_flags(pair.second, bit_of(F_HIT), bit_of(F_HIT));
      return pair.second;
    endfunction

    task pair_round(input string label, input int vip, input logic [295:0] filler,
                              input int filler_vip);
      for (int distance = 1; distance <= 3; distance++)
        for (int i = 0; i < 8; i++)
          void'(send_pair(new_flow(), vip, distance, filler, filler_vip));
      drain();
      $display("INFO: pairs in %s done", label);
    endtask

    // Unconfigured VIP: the entry is discarded, so only the versions are fixed
    task unconfigured_round(input int vip, input logic [295:0] filler);
      logic [295:0] value;
      for (int distance = 1; distance <= 4; distance++)
        for (int i = 0; i < 4; i++) begin
          value = new_flow();
          void'(send_flow(value, vip));
          for (int j = 1; j < distance; j++) void'(send_flow(filler, 1));
          void'(send_flow(value, vip));
        end
      drain();
    endtask

    // Polls the sweep state of bank 0 and returns the accept cycle of the first
    // read that shows a sweep running
    task find_sweep_start(input longint limit, output longint found);
      logic [15:0]  tag;
      logic [159:0] result;
      found = -1;
      while (found < 0 && model.cycle < limit) begin
        tag = send_config(STATUS_READ, 0, {21'h0, 3'(R_SWEEP), 8'h0});
        wait_result(tag, result);
        if (result[31]) found = model.result_accept[int'(tag)];
      end
    endtask

  endclass

  task automatic start_engine();
    rst_n       = 0;
    aging_rst_n = 0;
    b.cycles(5);
    #0.3 rst_n = 1;
    aging_rst_n = 1;
    while (desc_ready !== 1'b1) @(posedge clk);
  endtask

  // Core reset alone, with nothing in flight
  task automatic restart_core();
    b.drain();
    #0.3 rst_n = 0;
    b.cycles(10);
    #0.3 rst_n = 1;
    while (desc_ready !== 1'b1) @(posedge clk);
  endtask

  // Sweep count, versions and state rows of each listed VIP. Versions 0, 63
  // and 2 set and clear every bit of the current and old fields. The poll
  // VIP is PENDING while the sweeps end, so that a row that took another
  // row's fields on that edge is seen. The old-version hits after the first
  // sweep of the last round must hold every count below three.
  task automatic sweep_count_check(input int vips [$], input int poll);
    logic [15:0]  tag;
    logic [295:0] probes [$];

    // Unconfigured rows
    b.poll_vip = poll;
    foreach (vips[i]) begin
      tag = b.send_flow(b.new_flow(), vips[i]);
      b.expect_flags(tag, b.bit_of(F_NO_BACKEND) | b.bit_of(F_SLOW_PATH),
                     b.bit_of(F_NO_BACKEND) | b.bit_of(F_SLOW_PATH));
    end
    b.drain();

    // Count after the first BEGIN
    b.update_pass(vips, 63);
    b.config_now(UPDATE_BEGIN, poll, 21, 0, 0);
    for (int sweep = 1; sweep <= 3; sweep++) begin
      b.one_sweep();
      if (sweep < 3) begin
        foreach (vips[i]) begin
          tag = b.send_config(UPDATE_BEGIN, vips[i], 2);
          b.expect_flags(tag, b.bit_of(F_REFUSED), b.bit_of(F_REFUSED));
        end
        b.drain();
      end
    end
    b.config_now(UPDATE_COMMIT, poll, 0, 0, 0);
    b.config_now(UPDATE_END, poll, 0, 0, 0);
    b.cycles(285);

    // Old version 0 is refused
    foreach (vips[i]) begin
      tag = b.send_config(UPDATE_BEGIN, vips[i], 0);
      b.expect_flags(tag, b.bit_of(F_REFUSED), b.bit_of(F_REFUSED));
    end
    b.drain();

    // Second update, with a miss in PENDING that takes old version 63
    foreach (vips[i]) begin
      probes.push_back(b.new_flow());
      tag = b.send_config(UPDATE_BEGIN, vips[i], 2);
      b.expect_flags(tag, b.bit_of(F_REFUSED), 10'h0);
      tag = b.send_flow(probes[i], vips[i]);
      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_OLD_VERSION), b.bit_of(F_OLD_VERSION));
      tag = b.send_config(UPDATE_COMMIT, vips[i], 0);
      b.expect_flags(tag, b.bit_of(F_REFUSED), 10'h0);
      tag = b.send_config(UPDATE_END, vips[i], 0);
      b.expect_flags(tag, b.bit_of(F_REFUSED), 10'h0);
      b.drain();
      b.cycles(285);
    end

    // Old-version hits between sweeps
    b.config_now(UPDATE_BEGIN, poll, 42, 0, 0);
    b.one_sweep();
    foreach (vips[i]) begin
      tag = b.send_flow(probes[i], vips[i]);
      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_OLD_VERSION) | b.bit_of(F_STALE),
                     b.bit_of(F_HIT) | b.bit_of(F_OLD_VERSION));
    end
    b.drain();
    b.one_sweep();
    b.one_sweep();
    b.config_now(UPDATE_COMMIT, poll, 0, 0, 0);
    b.config_now(UPDATE_END, poll, 0, 0, 0);
    b.cycles(285);
    foreach (vips[i]) begin
      tag = b.send_config(UPDATE_BEGIN, vips[i], 1);
      b.expect_flags(tag, b.bit_of(F_REFUSED), b.bit_of(F_REFUSED));
      tag = b.send_config(UPDATE_COMMIT, vips[i], 0);
      b.expect_flags(tag, b.bit_of(F_REFUSED), b.bit_of(F_REFUSED));
    end
    b.drain();

    // Rows after a core reset, where old version 63 must be gone
    restart_core();
    foreach (vips[i]) begin
      tag = b.send_flow(b.new_flow(), vips[i]);
      b.expect_flags(tag, b.bit_of(F_NO_BACKEND) | b.bit_of(F_SLOW_PATH),
                     b.bit_of(F_NO_BACKEND) | b.bit_of(F_SLOW_PATH));
    end
    b.drain();
    b.one_sweep();
    b.update_pass(vips, 63);
    b.poll_vip = 0;
    $display("INFO: sweep count of %0d VIPs checked", vips.size());
  endtask

  // ==========================================================================
  // Test: connection table, full sets, configuration and status
  // ==========================================================================

  task automatic test_table();
    logic [295:0] flows [$];
    logic [295:0] full [$];
    logic [15:0]  tag;
    logic [31:0]  value;
    longint       accept;
    logic [295:0] single;
    int           occupied;
    int           fill_banks [2] = '{2, 0};

    b.write_members();
    b.update_vip(1, 21, 400, 200);
    b.update_vip(2, 43, 0, 0);
    b.update_vip(3, 63, 10, 1);

    // Inserts and hits across banks
    for (int i = 0; i < 400; i++) flows.push_back(b.new_flow());
    foreach (flows[i]) void'(b.send_flow(flows[i], 1 + i % 3));
    foreach (flows[i]) void'(b.send_flow(flows[i], 1 + i % 3, i % 2));
    b.drain();

    // Sixteen ways, then refusals, in bank 2 and in bank 0
    foreach (fill_banks[n]) begin
      full.delete();
      occupied = b.model.set_occupancy(fill_banks[n], 17);
      for (int i = occupied; i < WAYS + 3; i++) full.push_back(b.new_flow(fill_banks[n], 17));
      for (int i = occupied; i < WAYS; i++) begin
        tag = b.send_flow(full[i - occupied], 1);
        b.expect_flags(tag, b.bit_of(F_INSERTED) | b.bit_of(F_HIT), b.bit_of(F_INSERTED));
      end
      for (int i = WAYS - occupied; i < full.size(); i++) begin
        tag = b.send_flow(full[i], 1);
        b.expect_flags(tag, b.bit_of(F_SLOW_PATH) | b.bit_of(F_INSERTED), b.bit_of(F_SLOW_PATH));
      end
      foreach (full[i]) void'(b.send_flow(full[i], 1, i % 4));
      b.drain();
    end

    // A second set filled with gaps, then hit at random
    full.delete();
    for (int i = 0; i < WAYS + 2; i++) full.push_back(b.new_flow(0, 200));
    foreach (full[i]) void'(b.send_flow(full[i], 3, i % 4));
    for (int i = 0; i < 60; i++) void'(b.send_flow(full[$urandom % full.size()], 3));
    b.drain();

    // Table writes take effect in stream order
    single = b.new_flow();
    void'(b.send_flow(single, 3));
    void'(b.send_config(MEMBER_WRITE, 0, 10, 0, 128'hFD00_0000_0000_0000_0000_0000_0000_0AAA));
    void'(b.send_flow(single, 3));
    void'(b.send_config(MEMBER_WRITE, 0, 10, 0, member_address(10)));
    void'(b.send_flow(single, 3));
    b.drain();

    // Refused and reserved packets
    b.config_now(POOL_WRITE, 1, 1, 5, 1);
    b.config_now(UPDATE_COMMIT, 1, 0, 0, 1);
    b.config_now(UPDATE_END, 1, 0, 0, 1);
    for (int kind = 8; kind < 16; kind++) begin
      tag = b.send_config(4'(kind), 1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, '1);
      b.expect_flags(tag, b.bit_of(F_REFUSED) | b.bit_of(F_UNKNOWN) | b.bit_of(F_CONFIG),
                   b.bit_of(F_REFUSED) | b.bit_of(F_UNKNOWN) | b.bit_of(F_CONFIG));
      void'(b.send_flow(flows[kind], 1 + kind % 3));
    end
    b.config_now(AGING_SET, 5, 0, 0, 0);
    b.drain();

    // Every status address_index of every bank, twice
    b.cycles(500);
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < 4; bank++)
        for (int address_index = 0; address_index < 8; address_index++)
          void'(b.send_config(STATUS_READ, bank * 9, {21'h0, 3'(address_index), 6'h3F, 2'(bank)}));
      b.drain();
    end
    b.status_read(2, R_INSERTS, value, accept);
    check(value != 0, "bank 2 INSERTS is zero");
    b.status_read(2, 7, value, accept);
    check(value == 0, "address_index 7 is not zero");
  endtask

  // ==========================================================================
  // Test: two packets of one new flow at distances 1, 2 and 3 (R1)
  // ==========================================================================





  task automatic test_pipeline();
    logic [295:0] filler;
    logic [295:0] early [$];
    logic [15:0]  tag;
    logic [159:0] first;
    logic [159:0] second;
    int           achieved [4];

    b.write_members();
    b.update_vip(1, 1, 0, 64);
    b.settle_sweeps();
    filler = b.new_flow();
    void'(b.send_flow(filler, 1));

    b.pair_round("NORMAL", 1, filler, 1);
    b.unconfigured_round(9, filler);

    // PENDING, with flows kept for the TRANSIT filter test
    b.config_now(UPDATE_BEGIN, 1, 2, 0, 0);
    b.config_now(POOL_WRITE, 1, 2, (64 << 16) | 64, 0);
    b.pair_round("PENDING", 1, filler, 1);
    for (int i = 0; i < 16; i++) begin
      early.push_back(b.new_flow());
      tag = b.send_flow(early[i], 1, 2);
      b.expect_flags(tag, b.bit_of(F_OLD_VERSION), b.bit_of(F_OLD_VERSION));
    end
    b.drain();
    b.config_now(UPDATE_COMMIT, 1, 0, 0, 0);
    b.pair_round("TRANSIT", 1, filler, 1);

    // Early flows age out, then miss in TRANSIT with their filter bits set
    b.config_now(AGING_SET, 0, 1, 0, 0);
    b.age_out();
    b.stop_aging();
    foreach (early[i]) begin
      check(!b.model.flow_present(early[i]), "early flow still present after aging");
      tag = b.send_pair(early[i], 1, 1 + i % 3, filler, 1);
      b.expect_flags(tag, b.bit_of(F_OLD_VERSION) | b.bit_of(F_HIT),
                   b.bit_of(F_OLD_VERSION) | b.bit_of(F_HIT));
    end
    b.drain();
    b.config_now(UPDATE_END, 1, 0, 0, 0);
    b.cycles(300);

    // First update of a VIP: PENDING while unconfigured
    b.config_now(UPDATE_BEGIN, 9, 1, 0, 0);
    b.config_now(POOL_WRITE, 9, 1, (32 << 16) | 200, 0);
    b.unconfigured_round(9, filler);
    b.config_now(UPDATE_COMMIT, 9, 0, 0, 0);
    b.pair_round("TRANSIT after first COMMIT", 9, filler, 1);
    b.config_now(UPDATE_END, 9, 0, 0, 0);

    // Distances reached at the port
    foreach (achieved[i]) achieved[i] = 0;
    foreach (b.pairs[i]) begin
      if (b.model.result_accept[int'(b.pairs[i].second)]
          - b.model.result_accept[int'(b.pairs[i].first)] == longint'(b.pairs[i].distance))
        achieved[b.pairs[i].distance]++;
    end
    $display("MEASURE pairs_distance_1 %0d", achieved[1]);
    $display("MEASURE pairs_distance_2 %0d", achieved[2]);
    $display("MEASURE pairs_distance_3 %0d", achieved[3]);
    for (int distance = 1; distance <= 3; distance++)
      check(achieved[distance] >= 8, $sformatf("few b.pairs at distance %0d", distance));
  endtask

  // ==========================================================================
  // Test: update rules and refusals (R4, C1, C2)
  // ==========================================================================

  task automatic test_update();
    logic [295:0] early;
    logic [295:0] held;
    logic [15:0]  tag;
    longint       start [4];
    int           vips [$];

    b.write_members();

    // Sweep count of the lowest VIPs, apart from the two used below
    for (int vip = 0; vip < 43; vip++)
      if (vip != 5 && vip != 6) vips.push_back(vip);
    sweep_count_check(vips, 127);

    // A flow before its VIP is configured
    early = b.new_flow();
    tag = b.send_flow(early, 5);
    b.expect_flags(tag, b.bit_of(F_NO_BACKEND) | b.bit_of(F_HIT), b.bit_of(F_NO_BACKEND));
    void'(b.send_flow(early, 5, 5));
    b.drain();

    // Refusals in NORMAL
    b.config_now(UPDATE_BEGIN, 5, 0, 0, 1);
    b.config_now(UPDATE_BEGIN, 5, 2, 0, 1);
    b.config_now(POOL_WRITE, 5, 0, (4 << 16) | 4, 1);
    b.config_now(UPDATE_COMMIT, 5, 0, 0, 1);
    b.config_now(UPDATE_END, 5, 0, 0, 1);

    // First update of VIP 5
    b.config_now(UPDATE_BEGIN, 5, 1, 0, 0);
    tag = b.send_flow(early, 5, 4);
    b.expect_flags(tag, b.bit_of(F_NO_BACKEND), b.bit_of(F_NO_BACKEND));
    b.config_now(POOL_WRITE, 5, 0, (4 << 16) | 4, 1);
    b.config_now(POOL_WRITE, 5, 3, (4 << 16) | 4, 1);
    b.config_now(POOL_WRITE, 5, 1, (16 << 16) | 40, 0);
    b.config_now(UPDATE_BEGIN, 6, 1, 0, 1);
    b.config_now(UPDATE_BEGIN, 5, 3, 0, 1);
    b.config_now(UPDATE_END, 5, 0, 0, 1);
    b.config_now(UPDATE_COMMIT, 5, 0, 0, 0);
    tag = b.send_flow(early, 5);
    b.expect_flags(tag, b.bit_of(F_NO_BACKEND) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
    void'(b.send_flow(early, 5, 3));
    b.config_now(UPDATE_COMMIT, 5, 0, 0, 1);
    b.config_now(POOL_WRITE, 5, 1, (16 << 16) | 40, 1);
    b.config_now(UPDATE_END, 5, 0, 0, 0);
    b.config_now(UPDATE_BEGIN, 6, 1, 0, 1);

    // Too soon after the last BEGIN, with aging stopped
    held = b.new_flow();
    void'(b.send_flow(held, 5));
    b.cycles(400);
    b.config_now(UPDATE_BEGIN, 5, 2, 0, 1);
    b.update_vip(6, 1, 300, 7);

    // Sweeps bring the count to three while the flow stays on version 1
    b.keep_flows.push_back(held);
    b.keep_vips.push_back(5);
    b.keep_flows.push_back(early);
    b.keep_vips.push_back(5);
    b.keep_on = 1;
    b.config_now(AGING_SET, 0, 2, 0, 0);
    b.wait_sweeps(4, start);
    b.config_now(UPDATE_BEGIN, 5, 3, 0, 1);
    b.config_now(UPDATE_BEGIN, 5, 0, 0, 1);
    b.config_now(UPDATE_BEGIN, 5, 2, 0, 0);
    b.config_now(POOL_WRITE, 5, 2, (9 << 16) | 500, 0);
    tag = b.send_flow(held, 5);
    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_OLD_VERSION), b.bit_of(F_HIT) | b.bit_of(F_OLD_VERSION));
    b.config_now(UPDATE_COMMIT, 5, 0, 0, 0);
    b.config_now(UPDATE_END, 5, 0, 0, 0);

    // The old-version flow stays active and holds off the next update (C1)
    b.wait_sweeps(4, start);
    tag = b.send_flow(held, 5);
    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_OLD_VERSION), b.bit_of(F_HIT) | b.bit_of(F_OLD_VERSION));
    b.config_now(UPDATE_BEGIN, 5, 3, 0, 1);

    // Once the flows are idle and aged out, the update goes ahead
    b.keep_pause();
    b.keep_flows.delete();
    b.keep_vips.delete();
    b.cycles(100);
    b.age_out();
    b.wait_sweeps(2, start);
    b.config_now(UPDATE_BEGIN, 5, 3, 0, 0);
    tag = b.send_flow(held, 5);
    b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_OLD_VERSION),
                 b.bit_of(F_INSERTED) | b.bit_of(F_OLD_VERSION));
    b.config_now(POOL_WRITE, 5, 3, (3 << 16) | 120, 0);
    b.config_now(UPDATE_COMMIT, 5, 0, 0, 0);
    void'(b.send_flow(held, 5));
    b.config_now(UPDATE_END, 5, 0, 0, 0);
    void'(b.send_flow(held, 5));
    b.drain();
  endtask

  // ==========================================================================
  // Test: all traffic on the updating VIP (R2, C3)
  // ==========================================================================

  task automatic test_transit();
    logic [295:0] active [$];
    int           active_vip [$];
    logic [295:0] refused;
    logic [15:0]  tag;
    real          percent;
    logic [295:0] positive;
    logic [295:0] negative;
    logic [295:0] positive_setters [$];
    logic [295:0] negative_setters [$];
    int           positive_place;
    int           negative_place;
    logic [159:0] result;
    logic [295:0] held [$];
    logic [295:0] held_writes [$];
    int           held_count;
    logic [295:0] first_probes [$];
    logic [295:0] first_setters [$];
    logic [295:0] second_probes [$];
    logic [295:0] second_setters [$];
    int           first_macro;
    int           second_macro;
    longint       end_first;
    longint       push;
    longint       delay;

    b.write_members();
    b.update_vip(4, 1, 100, 50);
    b.update_vip(5, 1, 150, 20);
    b.update_vip(6, 1, 200, 20);
    b.settle_sweeps();

    // A full set and a flow that it refuses
    for (int i = 0; i < WAYS; i++) void'(b.send_flow(b.new_flow(1, 99), 4));
    refused = b.new_flow(1, 99);
    tag = b.send_flow(refused, 4);
    b.expect_flags(tag, b.bit_of(F_SLOW_PATH), b.bit_of(F_SLOW_PATH));
    b.drain();

    b.traffic(3000, 25, 4, 1, active, active_vip, percent);
    $display("MEASURE throughput_update_normal %0.2f", percent);

    b.config_now(UPDATE_BEGIN, 4, 2, 0, 0);
    b.config_now(POOL_WRITE, 4, 2, (40 << 16) | 300, 0);
    tag = b.send_flow(refused, 4);
    b.expect_flags(tag, b.bit_of(F_SLOW_PATH) | b.bit_of(F_OLD_VERSION),
                 b.bit_of(F_SLOW_PATH) | b.bit_of(F_OLD_VERSION));
    b.traffic(3000, 25, 4, 1, active, active_vip, percent);
    $display("MEASURE throughput_update_pending %0.2f", percent);
    b.traffic(2000, 100, 4, 1, active, active_vip, percent);
    $display("MEASURE throughput_pending_new_flows %0.2f", percent);

    // Filter bits of two new flows, set by misses of other flows
    positive_place = b.filter_case(0, -1, 6000, positive, positive_setters);
    check(positive_place >= 0, "filter: no flows found for the false positive");
    negative_place = b.filter_case(1, positive_place, 6000, negative, negative_setters);
    check(negative_place >= 0, "filter: no flows found for the two-of-three case");
    $display("INFO: filter false positive in macro %0d row %0d from %0d flows",
             positive_place / 256, positive_place % 256, positive_setters.size());
    $display("INFO: filter two of three in macro %0d row %0d from %0d flows",
             negative_place / 256, negative_place % 256, negative_setters.size());
    foreach (positive_setters[i]) begin
      tag = b.send_flow(positive_setters[i], 4);
      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_OLD_VERSION), b.bit_of(F_OLD_VERSION));
    end
    foreach (negative_setters[i]) begin
      tag = b.send_flow(negative_setters[i], 4);
      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_OLD_VERSION), b.bit_of(F_OLD_VERSION));
    end
    b.drain();

    // Refused-insert flows in the full set, then writes that pass their rows
    held_count = b.refused_rows(1, 99, 8, '{positive_place, negative_place}, held, held_writes);
    check(held_count == 24, $sformatf("filter: %0d refused-insert flows with their writes found, expected 24",
                                      held_count));
    foreach (held[i]) begin
      tag = b.send_flow(held[i], 4);
      b.expect_flags(tag, b.bit_of(F_SLOW_PATH) | b.bit_of(F_OLD_VERSION),
                   b.bit_of(F_SLOW_PATH) | b.bit_of(F_OLD_VERSION));
    end
    b.drain();
    foreach (held_writes[i]) void'(b.send_flow(held_writes[i], 4));
    b.drain();
    $display("INFO: %0d refused-insert flows, %0d writes over their rows", held.size(),
             held_writes.size());

    // Rows 1 and 2 of two macros other than the two-of-three case's, the
    // first pair set now and tested after this update's clear
    first_macro  = (negative_place / 256 + 1) % 3;
    second_macro = (negative_place / 256 + 2) % 3;
    check(b.cover_cases('{first_macro * 256 + 1, first_macro * 256 + 2}, first_probes, first_setters),
          "filter: no flows found for rows 1 and 2 of the first clear");
    foreach (first_setters[i]) void'(b.send_flow(first_setters[i], 4));
    b.drain();

    b.config_now(UPDATE_COMMIT, 4, 0, 0, 0);
    tag = b.send_flow(refused, 4);
    b.expect_flags(tag, b.bit_of(F_SLOW_PATH) | b.bit_of(F_OLD_VERSION),
                 b.bit_of(F_SLOW_PATH) | b.bit_of(F_OLD_VERSION));
    foreach (held[i]) begin
      tag = b.send_flow(held[i], 4);
      b.expect_flags(tag, b.bit_of(F_SLOW_PATH) | b.bit_of(F_OLD_VERSION),
                   b.bit_of(F_SLOW_PATH) | b.bit_of(F_OLD_VERSION));
    end

    // The first packets of both flows in TRANSIT
    if (positive_place >= 0) begin
      check(!b.model.flows.exists(flow_key(hash_tuple(positive))),
            "filter: false positive flow seen before");
      tag = b.send_flow(positive, 4);
      b.wait_result(tag, result);
      check(result[149:144] == 6'd1 && result[150 + F_OLD_VERSION] && !result[150 + F_HIT],
            $sformatf("filter: new flow with its three bits set by others got version %0d flags %b, expected old version 1 with OLD_VERSION",
                      result[149:144], result[159:150]));
    end
    if (negative_place >= 0) begin
      tag = b.send_flow(negative, 4);
      b.wait_result(tag, result);
      check(result[149:144] == 6'd2 && !result[150 + F_OLD_VERSION] && !result[150 + F_HIT],
            $sformatf("filter: new flow with two of its three bits set got version %0d flags %b, expected new version 2 without OLD_VERSION",
                      result[149:144], result[159:150]));
    end

    b.traffic(3000, 25, 4, 1, active, active_vip, percent);
    $display("MEASURE throughput_update_transit %0.2f", percent);
    tag = b.send_flow(refused, 4);
    b.expect_flags(tag, b.bit_of(F_OLD_VERSION), b.bit_of(F_OLD_VERSION));

    b.drain();
    b.config_now(UPDATE_END, 4, 0, 0, 0);
    end_first = b.model.end_accept;
    tag = b.send_flow(refused, 4);
    b.expect_flags(tag, b.bit_of(F_SLOW_PATH) | b.bit_of(F_OLD_VERSION), b.bit_of(F_SLOW_PATH));
    b.traffic(3000, 25, 4, 1, active, active_vip, percent);
    $display("MEASURE throughput_update_after %0.2f", percent);

    // Second update, on VIP 5. Its TRANSIT tests the first pair of rows, and
    // its PENDING sets the second pair.
    b.drain();
    push = b.model.cycle;
    tag  = b.send_config(UPDATE_BEGIN, 5, 2);
    b.expect_flags(tag, b.bit_of(F_REFUSED), 10'h0);
    b.wait_result(tag, result);
    delay = b.model.result_accept[int'(tag)] - push;
    check(b.cover_cases('{second_macro * 256 + 1, second_macro * 256 + 2}, second_probes, second_setters),
          "filter: no flows found for rows 1 and 2 of the second clear");
    foreach (second_setters[i]) void'(b.send_flow(second_setters[i], 5));
    b.drain();
    b.config_now(UPDATE_COMMIT, 5, 0, 0, 0);
    foreach (first_probes[i]) begin
      check(!b.model.flows.exists(flow_key(hash_tuple(first_probes[i]))),
            "filter: flow for the first clear seen before");
      tag = b.send_flow(first_probes[i], 5);
      b.wait_result(tag, result);
      check(result[149:144] == 6'd2 && !result[150 + F_OLD_VERSION] && !result[150 + F_HIT],
            $sformatf("filter: new flow in row %0d of macro %0d, set before the last clear, got version %0d flags %b, expected new version 2 without OLD_VERSION",
                      i + 1, first_macro, result[149:144], result[159:150]));
    end

    // A counter fault can depend on the parity of the cycle in which a clear
    // starts, so the second UPDATE_END is accepted an odd number of cycles
    // after the first
    b.drain();
    if ((b.model.cycle + delay - end_first) % 2 == 0) b.cycles(1);
    b.config_now(UPDATE_END, 5, 0, 0, 0);
    check((b.model.end_accept - end_first) % 2 == 1,
          $sformatf("filter: UPDATE_END accepted at %0d and %0d, expected an odd distance",
                    end_first, b.model.end_accept));
    b.cycles(300);

    // Third update, on VIP 6, tests the second pair of rows
    b.config_now(UPDATE_BEGIN, 6, 2, 0, 0);
    b.config_now(UPDATE_COMMIT, 6, 0, 0, 0);
    foreach (second_probes[i]) begin
      check(!b.model.flows.exists(flow_key(hash_tuple(second_probes[i]))),
            "filter: flow for the second clear seen before");
      tag = b.send_flow(second_probes[i], 6);
      b.wait_result(tag, result);
      check(result[149:144] == 6'd2 && !result[150 + F_OLD_VERSION] && !result[150 + F_HIT],
            $sformatf("filter: new flow in row %0d of macro %0d, set before the last clear, got version %0d flags %b, expected new version 2 without OLD_VERSION",
                      i + 1, second_macro, result[149:144], result[159:150]));
    end
    b.config_now(UPDATE_END, 6, 0, 0, 0);
    b.cycles(300);
    $display("INFO: rows 1 and 2 tested after clears %0d cycles apart", b.model.end_accept - end_first);
    $display("INFO: %0d refused inserts", b.model.refused_inserts);
  endtask

  // ==========================================================================
  // Test: one bank at one miss per eight lookups (R3)
  // ==========================================================================

  task automatic test_onebank();
    logic [295:0] known [$];
    logic [31:0]  value;
    longint       accept;
    logic [15:0]  first;
    logic [15:0]  last;
    int           packets;
    real          percent;

    b.write_members();
    b.update_vip(1, 1, 0, 128);
    for (int i = 0; i < 256; i++) known.push_back(b.new_flow(0));
    foreach (known[i]) void'(b.send_flow(known[i], 1));
    b.drain();

    packets = 8000;
    for (int i = 0; i < packets; i++) begin
      if (i % 8 == 0) last = b.send_flow(b.new_flow(0), 1);
      else            last = b.send_flow(known[$urandom % known.size()], 1);
      if (i == 0) first = last;
    end
    b.drain();
    percent = 100.0 * real'(packets) / real'(b.model.result_accept[int'(last)]
                                              - b.model.result_accept[int'(first)] + 1);
    $display("MEASURE onebank_accepted_pct %0.2f", percent);
    $display("MEASURE onebank_stall_pct %0.2f", 100.0 - percent);

    b.cycles(500);
    b.status_read(0, R_INSERTS, value, accept);
    check(value == 32'(256 + packets / 8), $sformatf("bank 0 INSERTS %0d", value));
    b.status_read(0, R_QUEUES, value, accept);
    b.status_read(1, R_HITS, value, accept);
    check(value == 0, "bank 1 HITS not zero");
  endtask

  // ==========================================================================
  // Test: aging, touches and sweeps
  // ==========================================================================

  task automatic test_aging();
    logic [295:0] idle [$];
    int           idle_bank [4];
    logic [31:0]  value;
    longint       accept;
    longint       start [4];
    logic [15:0]  tag;
    hash_t        h;

    b.write_members();
    b.update_vip(1, 1, 0, 32);
    foreach (idle_bank[i]) idle_bank[i] = 0;
    for (int i = 0; i < 64; i++) begin
      b.keep_flows.push_back(b.new_flow());
      b.keep_vips.push_back(1);
      void'(b.send_flow(b.keep_flows[i], 1));
    end
    for (int i = 0; i < 64; i++) begin
      idle.push_back(b.new_flow());
      h = hash_tuple(idle[i]);
      idle_bank[h.bank]++;
      void'(b.send_flow(idle[i], 1));
    end
    b.drain();

    b.keep_interval = 120;
    b.keep_on = 1;
    b.config_now(AGING_SET, 0, 2, 0, 0);
    b.cycles(300);
    b.age_out();
    b.keep_pause();
    foreach (idle[i]) check(!b.model.flow_present(idle[i]), "idle flow kept");
    for (int bank = 0; bank < 4; bank++) begin
      b.status_read(bank, R_AGED, value, accept);
      check(value == 32'(idle_bank[bank]),
            $sformatf("bank %0d AGED %0d, expected %0d", bank, value, idle_bank[bank]));
      b.status_read(bank, R_TOUCHES, value, accept);
      check(value != 0, $sformatf("bank %0d TOUCHES is zero", bank));
      b.status_read(bank, R_QUEUES, value, accept);
    end

    // Idle flows come back as new entries, kept flows still hit
    foreach (idle[i]) begin
      tag = b.send_flow(idle[i], 1);
      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
    end
    foreach (b.keep_flows[i]) begin
      tag = b.send_flow(b.keep_flows[i], 1);
      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
    end
    b.drain();

    // Hits racing the sweep on the same sets
    b.keep_interval = 20;
    b.keep_on = 1;
    b.wait_sweeps(2, start);
    b.keep_pause();
    foreach (b.keep_flows[i]) begin
      tag = b.send_flow(b.keep_flows[i], 1);
      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
    end
    b.drain();
    b.stop_aging();
    for (int bank = 0; bank < 4; bank++)
      for (int address_index = 0; address_index < 8; address_index++)
        b.status_read(bank, address_index, value, accept);

    touch_round();
    held_sweep_round();
    late_touch_round();
  endtask

  // ==========================================================================
  // Deep touch queues in every bank, judged by one sweep
  // ==========================================================================

  // Every entry is made idle by one sweep, a burst to one bank at a time
  // touches half of them while the engine is starved, and a second sweep
  // must then remove exactly the others. No entry is hit twice before the
  // second sweep, so a lost or misplaced touch is never repaired.
  task automatic touch_round();
    logic [295:0] flows [$];
    bit           kept [$];
    bit           racing [$];
    int           order [$];
    logic [295:0] late [$];
    logic [15:0]  depth_tags [4][$];
    int           depth [4];
    int           aged_expected [4];
    logic [31:0]  aged_before [4];
    logic [31:0]  value;
    logic [15:0]  tag;
    longint       accept;
    int           set;
    int           first;
    int           index;
    bit           keep;

    restart_core();
    b.update_vip(1, 1, 0, 32);
    b.keep_flows.delete();
    b.keep_vips.delete();

    // Entries of each bank
    //   set 40: ways 0-15, even ways touched
    //   set 140: ways 0-15, odd ways touched
    //   set 150: ways 0-7, ways 0-4 touched, then four inserts
    //   sets 1, 6, ... 156: one entry each, every other touched
    //   sets 200, 201: one entry each, hit while the second sweep runs
    for (int bank = 0; bank < 4; bank++) begin
      aged_expected[bank] = 0;
      for (int i = 0; i < 2 * WAYS + 42; i++) begin
        if (i < WAYS) begin
          set  = 40;
          keep = i % 2 == 0;
        end else if (i < 2 * WAYS) begin
          set  = 140;
          keep = i % 2 == 1;
        end else if (i < 2 * WAYS + 8) begin
          set  = 150;
          keep = i < 2 * WAYS + 5;
        end else if (i < 2 * WAYS + 40) begin
          set  = 1 + 5 * (i - 2 * WAYS - 8);
          keep = i % 2 == 0;
        end else begin
          set  = 200 + i - 2 * WAYS - 40;
          keep = 1;
        end
        flows.push_back(b.new_flow(bank, set));
        kept.push_back(keep);
        racing.push_back(i >= 2 * WAYS + 40);
        if (!keep) aged_expected[bank]++;
      end
    end
    foreach (flows[i]) begin
      tag = b.send_flow(flows[i], 1);
      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
    end
    b.drain();
    b.one_sweep();

    // Way 4 of set 150 touched alone, from the first queue row
    for (int bank = 0; bank < 4; bank++) begin
      tag = b.send_flow(flows[bank * (2 * WAYS + 42) + 2 * WAYS + 4], 1);
      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
      b.drain();
    end

    // One burst per bank, sets interleaved, with QUEUES read in the stream.
    // A read that shares the stream sees six touches at most.
    for (int bank = 0; bank < 4; bank++) begin
      first = bank * (2 * WAYS + 42);
      order.delete();
      for (int j = 0; j < 16; j++) begin
        order.push_back(first + 2 * WAYS + 8 + 2 * j);
        if (j < 8) begin
          order.push_back(first + 2 * j);
          order.push_back(first + WAYS + 2 * j + 1);
        end
        if (j < 4) order.push_back(first + 2 * WAYS + j);
      end
      foreach (order[k]) begin
        index = order[k];
        check(kept[index] && !racing[index], "burst takes an entry that should age");
        tag = b.send_flow(flows[index], 1);
        b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
        if (k % 5 == 4)
          depth_tags[bank].push_back(b.send_config(STATUS_READ, 0,
                                                   {21'h0, 3'(R_QUEUES), 6'h0, 2'(bank)}));
        // New entries in set 150 while its touches are queued
        if (k == 14) begin
          for (int n = 0; n < 4; n++) begin
            late.push_back(b.new_flow(bank, 150));
            tag = b.send_flow(late[$], 1);
            b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
          end
        end
      end
    end
    b.drain();

    for (int bank = 0; bank < 4; bank++) begin
      depth[bank] = 0;
      foreach (depth_tags[bank][i]) begin
        value = b.model.result_data[int'(depth_tags[bank][i])][31:0];
        if (int'(value[11:8]) > depth[bank]) depth[bank] = int'(value[11:8]);
      end
      $display("MEASURE touch_queue_depth_bank%0d %0d", bank, depth[bank]);
      check(depth[bank] >= 6, $sformatf("bank %0d touch queue reached only %0d", bank, depth[bank]));
    end

    // Second sweep, with the racing entries hit throughout
    b.cycles(100);
    for (int bank = 0; bank < 4; bank++) begin
      b.status_read(bank, R_QUEUES, value, accept);
      check(value[3:0] == 0 && value[11:8] == 0,
            $sformatf("bank %0d QUEUES %h after the burst", bank, value));
      b.status_read(bank, R_AGED, aged_before[bank], accept);
    end
    foreach (flows[i]) begin
      if (racing[i]) begin
        b.keep_flows.push_back(flows[i]);
        b.keep_vips.push_back(1);
      end
    end
    b.keep_interval = 30;
    b.keep_on = 1;
    b.one_sweep();
    b.keep_pause();
    for (int bank = 0; bank < 4; bank++) begin
      b.status_read(bank, R_AGED, value, accept);
      check(value - aged_before[bank] == 32'(aged_expected[bank]),
            $sformatf("bank %0d aged %0d entries in the second sweep, expected %0d", bank,
                      value - aged_before[bank], aged_expected[bank]));
    end

    // Touched, new and racing entries hit, the others come back as new entries
    foreach (flows[i]) begin
      tag = b.send_flow(flows[i], 1);
      if (kept[i]) b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
      else         b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
    end
    foreach (late[i]) begin
      tag = b.send_flow(late[i], 1);
      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
    end
    b.drain();
    b.keep_flows.delete();
    b.keep_vips.delete();
    for (int bank = 0; bank < 4; bank++) claim_round(bank);
  endtask

  // ==========================================================================
  // Sweep writes of a set that every lookup addresses
  // ==========================================================================

  // Back-to-back hits on four entries of bank 0 set 9 hold each sweep write
  // of that set at the compare, so only the forced slot of a held write lets
  // the sweep pass the set. Two whole sweeps must end while the stream runs.
  task automatic held_sweep_round();
    logic [295:0] flows [$];
    int           base [4];
    int           count [4];
    bit           running [4];
    longint       accept [4];
    longint       start;
    logic [15:0]  tag;

    for (int i = 0; i < 4; i++) begin
      flows.push_back(b.new_flow(0, 9));
      tag = b.send_flow(flows[i], 1);
      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
    end
    b.drain();

    b.config_now(AGING_SET, 0, 2, 0, 0);
    b.sweep_state(base, running, accept);
    start = b.model.cycle;
    for (int i = 0; i < 9000; i++) void'(b.send_flow(flows[i % 4], 1));
    b.wait_sent();
    b.sweep_state(count, running, accept);
    $display("MEASURE held_sweep_stream_cycles %0d sweeps %0d", b.model.cycle - start,
             count[0] - base[0]);
    check(count[0] >= base[0] + 2,
          $sformatf("bank 0 ended %0d sweeps under a stream to one set, expected two",
                    count[0] - base[0]));
    b.stop_aging();
  endtask

  // ==========================================================================
  // A touch row that once held way 7 of another set
  // ==========================================================================

  // A burst of idle hits on way 7 of bank 0 set 60 fills the touch queue past
  // its sixth row, so rows that the burst reaches keep way 7 in their fields
  // after the touch write empties them. An empty set filled with sixteen new
  // flows must then take every one of them, way 7 included.
  task automatic late_touch_round();
    logic [295:0] owners [$];
    logic [295:0] fill [$];
    logic [31:0]  value;
    longint       accept;
    logic [15:0]  tag;

    check(b.model.set_occupancy(0, 60) == 0 && b.model.set_occupancy(0, 62) == 0,
          "bank 0 sets 60 and 62 are not empty");

    // Ways 0-7 of set 60, made idle
    for (int way = 0; way < 8; way++) begin
      owners.push_back(b.new_flow(0, 60));
      tag = b.send_flow(owners[way], 1);
      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
    end
    b.drain();
    b.one_sweep();

    // Idle hits on way 7, back to back
    for (int n = 0; n < 12; n++) begin
      tag = b.send_flow(owners[7], 1);
      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
    end
    b.drain();
    b.status_read(0, R_QUEUES, value, accept);
    check(value[11:8] == 0, $sformatf("bank 0 QUEUES %h after the way 7 burst", value));

    // Sixteen new flows in set 62
    for (int way = 0; way < WAYS; way++) begin
      fill.push_back(b.new_flow(0, 62));
      tag = b.send_flow(fill[way], 1);
      b.expect_flags(tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH),
                     b.bit_of(F_INSERTED));
    end
    b.drain();
    foreach (fill[i]) begin
      tag = b.send_flow(fill[i], 1);
      b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
    end
    b.drain();
  endtask

  // ==========================================================================
  // Way 0 freed under a pending entry of the first row
  // ==========================================================================

  // Unconfigured misses (VIP 100) claim way 0 and are dropped at D+4. Pairs
  // fill ways 1-14 of set 77. Then a drop in set 78 holds row 0 for two
  // cycles, so that the miss three slots later takes row 0 and way 15, and
  // the miss behind it must still find way 0 free.
  task automatic claim_round(input int bank);
    logic [15:0] tag;

    for (int way = 1; way < WAYS - 1; way++) begin
      void'(b.send_flow(b.new_flow(bank, 77), 100));
      tag = b.send_flow(b.new_flow(bank, 77), 1);
      b.expect_flags(tag, b.bit_of(F_INSERTED), b.bit_of(F_INSERTED));
      b.drain();
    end

    void'(b.send_flow(b.new_flow(bank, 78), 100));
    void'(b.send_flow(b.new_flow(bank, 77), 100));
    void'(b.send_config(STATUS_READ, 0, {21'h0, 3'(R_HITS), 6'h0, 2'((bank + 1) % 4)}));
    for (int n = 0; n < 2; n++) begin
      tag = b.send_flow(b.new_flow(bank, 77), 1);
      b.expect_flags(tag, b.bit_of(F_INSERTED) | b.bit_of(F_SLOW_PATH), b.bit_of(F_INSERTED));
    end
    b.drain();
  endtask

  // ==========================================================================
  // Keep-alive traffic
  // ==========================================================================

  initial begin
    wait (b != null);
    forever begin
      if (b.keep_on) begin
        foreach (b.keep_flows[i]) void'(b.send_flow(b.keep_flows[i], b.keep_vips[i]));
        while (b.tx_queue.size() > 4) @(posedge clk);
        b.cycles(b.keep_interval);
      end else begin
        @(posedge clk);
      end
    end
  end

  // ==========================================================================
  // Test: aging reset at both toggle values (R6)
  // ==========================================================================

  bit background_on;

  initial background_on = 0;

  logic [295:0] background [$];

  initial begin
    wait (b != null);
    forever begin
      if (background_on && background.size() != 0 && b.tx_queue.size() < 4)
        void'(b.send_flow(background[$urandom % background.size()], 1, 1));
      @(posedge clk);
    end
  end

  // Cycle of the n-th counted tick after a given cycle
  function longint tick_after(input longint cycle, input int count);
    int seen;
    seen = 0;
    foreach (tick_cycles[i]) begin
      if (tick_cycles[i] > cycle) begin
        seen++;
        if (seen == count) return tick_cycles[i];
      end
    end
    return -1;
  endfunction

  task automatic wait_tick_gap();
    longint last;
    last = tick_cycles.size() != 0 ? tick_cycles[$] : 0;
    while (tick_cycles.size() == 0 || tick_cycles[$] == last) @(posedge clk);
    b.cycles(30);
  endtask


  task automatic aging_reset_case(input bit toggle_value);
    longint set_accept;
    longint expected;
    longint found;
    longint pulse;
    logic [15:0]  tag;
    logic [159:0] result;
    int           period;

    period = 4;
    wait_tick_gap();
    tag = b.send_config(AGING_SET, 0, period);
    b.wait_result(tag, result);
    set_accept = b.model.result_accept[int'(tag)];

    // Pulse while the toggle holds the wanted value, between two ticks
    wait_tick_gap();
    if (toggle_model != toggle_value) wait_tick_gap();
    pulse = b.model.cycle;
    #1.7 aging_rst_n = 0;
    #40;
    aging_rst_n = 1;
    $display("INFO: aging reset at cycle %0d with toggle %0d", pulse, toggle_value);

    // Run past the start and judge it from the recorded ticks
    b.find_sweep_start(b.model.cycle + 5000, found);
    expected = tick_after(set_accept + 12, period);
    $display("MEASURE sweep_start_toggle%0d_expected %0d", toggle_value, expected);
    $display("MEASURE sweep_start_toggle%0d_seen %0d", toggle_value, found);
    check(found >= 0, "no sweep started");
    check(expected > pulse, "expected start before the reset pulse");
    check(found >= expected - 12 && found <= expected + 40,
          $sformatf("sweep started at %0d, expected near %0d", found, expected));

    // Stop and let the sweep finish
    b.stop_aging();
  endtask

  task automatic test_aging_reset();
    int vips [$];

    // Sweep count of the middle VIPs
    for (int vip = 43; vip < 86; vip++) vips.push_back(vip);
    sweep_count_check(vips, 127);

    b.write_members();
    b.update_vip(1, 1, 0, 16);
    for (int i = 0; i < 64; i++) background.push_back(b.new_flow());
    foreach (background[i]) void'(b.send_flow(background[i], 1));
    b.drain();
    background_on = 1;
    aging_reset_case(1);
    aging_reset_case(0);
    background_on = 0;
    b.drain();
  endtask

  // ==========================================================================
  // Test: set-0 inserts on the edges around a sweep start
  // ==========================================================================

  // New flows of set 0 are looked up, one bank each, on the cycles around the
  // predicted start of a sweep, with SWEEP reads in the slots between them.
  // The offset of a lookup is the sweep's first edge minus its allocation
  // edge (D+2). At offsets 0 and 1 the write-back can fall after the set-0
  // step of the sweep.
  typedef struct {
    logic [295:0] value;
    int           round;
    int           bank;
    int           position;
    int           sweeps;
    longint       lookup_cycle;
    logic [15:0]  lookup_tag;
    logic [15:0]  probe_tag;
    bit           probe_hit;
  } race_flow_t;

  typedef struct {
    int           round;
    int           position;
    int           bank;
    logic [15:0]  tag;
    bit           running;
  } race_read_t;

  localparam int STREAM_FIRST = -8;
  localparam int STREAM_LAST  = 6;

  race_flow_t   race_flows [$];
  race_read_t   race_reads [$];
  int           race_aged [4][4];
  int           race_sweeps [4];

  // Scoreboard cycle count just after the given time
  function automatic longint cycle_after(input realtime moment);
    real first_edge;
    first_edge = CLOCK_START_NS + period_ns / 2.0;
    if (moment < first_edge) return 0;
    return longint'($floor((moment - first_edge) / period_ns)) + 1;
  endfunction

  // Returns on a falling edge once the count has reached the given cycle, so
  // that a packet queued there is accepted on the second rising edge after it
  task automatic wait_for_cycle(input longint cycle);
    do @(negedge clk); while (b.model.cycle < cycle);
    check(b.model.cycle == cycle, $sformatf("stream due after cycle %0d, queued after %0d",
                                            cycle, b.model.cycle));
  endtask

  // Positions count from the first clock edge after the second toggle flip
  // that follows the AGING_SET. With the two synchronizer flops, the edge
  // detector, the age_start register and the bank's own sweep flop, a read
  // accepted on that edge is the first to see the sweep running. That chain
  // is not visible at the ports, so the lookups span offsets -3 to 3 and
  // still meet offsets 0 and 1 if the start comes up to two edges earlier or
  // three later. The verdict takes the start from the reads.
  task automatic race_round(input int round, input int positions [$], input int sweeps);
    logic [31:0]  value;
    logic [31:0]  aged_before [4];
    logic [31:0]  aged_first;
    longint       accept;
    longint       tick;
    int           base [4];
    bit           running [4];
    longint       reads [4];
    int           first;
    int           index;
    race_flow_t   flow;
    race_read_t   read;

    race_sweeps[round] = sweeps;
    restart_core();
    b.update_vip(1, 1, 0, 32);
    b.sweep_state(base, running, reads);
    for (int bank = 0; bank < 4; bank++) b.status_read(bank, R_AGED, aged_before[bank], accept);

    // Flows of set 0, one bank each
    first = race_flows.size();
    foreach (positions[i]) begin
      flow.round      = round;
      flow.bank       = (i + round) % 4;
      flow.position   = positions[i];
      flow.sweeps     = sweeps;
      flow.value      = b.new_flow(flow.bank, 0);
      flow.probe_hit  = 0;
      race_flows.push_back(flow);
    end

    // Period of two ticks, set between ticks
    wait_tick_gap();
    b.config_now(AGING_SET, 0, 2, 0, 0);
    tick = cycle_after(tick_times[$] + 2.0 * TICK_NS);

    // One packet a cycle from STREAM_FIRST to STREAM_LAST
    wait_for_cycle(tick + STREAM_FIRST - 1);
    for (int position = STREAM_FIRST; position <= STREAM_LAST; position++) begin
      index = -1;
      for (int i = first; i < race_flows.size(); i++)
        if (race_flows[i].position == position) index = i;
      if (index >= 0) begin
        race_flows[index].lookup_cycle = tick + position;
        race_flows[index].lookup_tag   = b.send_flow(race_flows[index].value, 1);
        b.expect_flags(race_flows[index].lookup_tag, b.bit_of(F_HIT) | b.bit_of(F_INSERTED),
                       b.bit_of(F_INSERTED));
      end else begin
        read.round    = round;
        read.position = position;
        read.bank     = (position - STREAM_FIRST) % 4;
        read.tag      = b.send_config(STATUS_READ, 0, {21'h0, 3'(R_SWEEP), 6'h0, 2'(read.bank)});
        race_reads.push_back(read);
      end
    end
    b.drain();

    // Stream placement and the predicted tick
    check(tick_after(tick - 20, 1) == tick,
          $sformatf("round %0d: tick at %0d, predicted %0d", round, tick_after(tick - 20, 1), tick));
    for (int i = first; i < race_flows.size(); i++)
      check(b.model.result_accept[int'(race_flows[i].lookup_tag)] == race_flows[i].lookup_cycle,
            $sformatf("round %0d: lookup at position %0d accepted at %0d, planned %0d", round,
                      race_flows[i].position, b.model.result_accept[int'(race_flows[i].lookup_tag)],
                      race_flows[i].lookup_cycle));
    foreach (race_reads[i]) begin
      if (race_reads[i].round != round) continue;
      check(b.model.result_accept[int'(race_reads[i].tag)] == tick + race_reads[i].position,
            $sformatf("round %0d: read at position %0d accepted at %0d", round,
                      race_reads[i].position, b.model.result_accept[int'(race_reads[i].tag)]));
      race_reads[i].running = b.model.result_data[int'(race_reads[i].tag)][31];
    end

    // No entry is lost in the sweep that met the lookups
    b.end_sweep(base);
    for (int bank = 0; bank < 4; bank++) begin
      b.status_read(bank, R_AGED, value, accept);
      aged_first = value - aged_before[bank];
      check(aged_first == 0, $sformatf("round %0d: bank %0d aged %0d entries in the first sweep",
                                       round, bank, aged_first));
      aged_before[bank] = value;
    end

    // Probe after one or two sweeps
    if (sweeps == 2) begin
      b.one_sweep();
      for (int bank = 0; bank < 4; bank++) begin
        b.status_read(bank, R_AGED, value, accept);
        race_aged[round][bank] = int'(value - aged_before[bank]);
      end
    end
    for (int i = first; i < race_flows.size(); i++) begin
      race_flows[i].probe_tag = b.send_flow(race_flows[i].value, 1);
      if (sweeps == 1)
        b.expect_flags(race_flows[i].probe_tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
    end
    b.drain();
    for (int i = first; i < race_flows.size(); i++)
      race_flows[i].probe_hit = b.model.result_data[int'(race_flows[i].probe_tag)][150 + F_HIT];
  endtask

  // A sweep starts after a lookup when a SWEEP read in the lookup's slot
  // would find it stopped, because both sample the bank in the same cycle.
  // Such an entry must be gone after the second sweep, and any other entry
  // must still hit after it.
  task automatic race_verdict();
    int  visible;
    int  offset;
    bit  after;
    bit  covered [int];
    int  aged_expected [4][4];

    visible = STREAM_LAST + 1;
    foreach (race_reads[i])
      if (race_reads[i].running && race_reads[i].position < visible) visible = race_reads[i].position;
    check(visible > STREAM_FIRST && visible <= STREAM_LAST, "sweep start not inside the stream");
    foreach (race_reads[i])
      check(race_reads[i].running == (race_reads[i].position >= visible),
            $sformatf("round %0d: SWEEP of bank %0d at position %0d reads running %0d, start at %0d",
                      race_reads[i].round, race_reads[i].bank, race_reads[i].position,
                      race_reads[i].running, visible));
    $display("INFO: sweep first seen at position %0d", visible);

    for (int round = 0; round < 4; round++)
      for (int bank = 0; bank < 4; bank++)
        aged_expected[round][bank] = 0;
    foreach (race_flows[i]) begin
      if (race_flows[i].sweeps != 2) continue;
      offset = visible - 1 - race_flows[i].position;
      after  = offset >= 0;
      covered[offset] = 1;
      if (after) aged_expected[race_flows[i].round][race_flows[i].bank]++;
      if (after)
        check(!race_flows[i].probe_hit,
              $sformatf("offset %0d, bank %0d, lookup at %0d: entry left after the second sweep that started after it",
                        offset, race_flows[i].bank, race_flows[i].lookup_cycle));
      else
        check(race_flows[i].probe_hit,
              $sformatf("offset %0d, bank %0d, lookup at %0d: entry gone after the first sweep that started after it",
                        offset, race_flows[i].bank, race_flows[i].lookup_cycle));
    end
    for (int round = 0; round < 4; round++) begin
      if (race_sweeps[round] != 2) continue;
      for (int bank = 0; bank < 4; bank++)
        check(race_aged[round][bank] == aged_expected[round][bank],
              $sformatf("round %0d: bank %0d aged %0d entries in the second sweep, expected %0d",
                        round, bank, race_aged[round][bank], aged_expected[round][bank]));
    end
    check(covered.exists(0) && covered.exists(1), "no lookup at offset 0 or 1");
  endtask

  task automatic test_aging_set0();
    int even [$];
    int odd [$];

    b.write_members();
    even = '{-4, -2, 0, 2};
    odd  = '{-3, -1, 1};
    race_round(0, even, 2);
    race_round(1, odd, 2);
    race_round(2, even, 1);
    race_round(3, odd, 1);
    race_verdict();
  endtask

  // ==========================================================================
  // Reset entry under a full descriptor stream
  // ==========================================================================

  localparam int ENTRY_LOOKUP = 0;
  localparam int ENTRY_MEMBER = 1;
  localparam int ENTRY_STATUS = 2;

  int entry_last;
  int entry_stalled;
  int entry_pending;

  initial begin
    entry_last    = 0;
    entry_stalled = 0;
    entry_pending = 0;
  end

  // The stream starts on edge F, with results held off for the first held
  // cycles. rst_n falls just after edge F + offset, or F + held + 1 + offset,
  // and stays low for 12 edges. From E3 on, the edge at which the core reset
  // clears the ingress register, no descriptor may be taken.
  task automatic reset_entry_case(input string label, input int kind, input int offset,
                                  input int held = 0);
    string taken;

    // Stream
    #(period_ns / 4);
    res_ready_pct = held > 0 ? 0 : 100;
    for (int i = 0; i < held + offset + 24; i++)
      case (kind)
        ENTRY_MEMBER: void'(b.send_config(MEMBER_WRITE, 0, i, 0, member_address(i)));
        ENTRY_STATUS: void'(b.send_config(STATUS_READ, 0, {21'h0, 3'(i % 8), 6'h0, 2'(i % 4)}));
        default:      void'(b.send_flow(b.new_flow(), 1));
      endcase
    @(posedge clk);
    if (held > 0) begin
      b.cycles(held);
      #(period_ns / 4) res_ready_pct = 100;
      @(posedge clk);
    end
    b.cycles(offset);

    // Reset entry
    #(period_ns / 4) rst_n = 0;
    b.cycles(12);
    #(period_ns / 4);
    b.tx_queue.delete();
    b.tx_gap.delete();
    taken = entry_taken.size() == 0 ? " none" : "";
    foreach (entry_taken[i]) begin
      taken = {taken, $sformatf(" E%0d", entry_taken[i])};
      check(entry_taken[i] < 3, $sformatf("reset entry %s +%0d: descriptor taken on E%0d",
                                          label, offset, entry_taken[i]));
    end
    if (entry_taken.size() != 0 && entry_taken[$] == 2) entry_last++;
    if (entry_offered === 1'b1 && entry_ready !== 1'b1) entry_stalled++;
    if (entry_results != 0) entry_pending++;
    $display("INFO: reset entry %s +%0d: desc_valid %b, desc_ready %b on E0, taken on%s, %0d results in reset",
             label, offset, entry_offered, entry_ready, taken, entry_results);

    // Restart
    rst_n = 1;
    while (desc_ready !== 1'b1) @(posedge clk);
    b.drain();
  endtask

  // ==========================================================================
  // Test: each reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset();
    logic [295:0] flows [$];
    logic [15:0]  tag;
    logic [159:0] result;
    logic [31:0]  value;
    longint       accept;
    longint       ready_cycle;
    int           vips [$];
    int           lookup_offsets [$] = '{0, 1, 2, 5, 16};

    b.write_members();
    b.update_vip(1, 1, 0, 64);
    for (int i = 0; i < 200; i++) flows.push_back(b.new_flow());
    foreach (flows[i]) void'(b.send_flow(flows[i], 1));
    b.drain();
    b.config_now(AGING_SET, 0, 3, 0, 0);

    // Core reset with traffic in flight and a packet held at the port
    for (int i = 0; i < 100; i++) void'(b.send_flow(flows[$urandom % flows.size()], 1));
    b.cycles(40);
    #0.3 rst_n = 0;
    b.cycles(20);
    check(desc_ready === 1'b0, "desc_ready high in core reset");
    #0.6 rst_n = 1;
    while (desc_ready !== 1'b1) @(posedge clk);
    ready_cycle = b.model.cycle;
    b.drain();
    tag = b.tag_counter;
    check(b.model.has_result(tag), "last packet lost after core reset");
    $display("INFO: desc_ready rose at cycle %0d", ready_cycle);

    // Packet offered while ready rises is taken in the first cycle
    b.tx_queue.delete();
    b.tx_gap.delete();
    #0.3 rst_n = 0;
    b.cycles(10);
    tag = b.send_flow(flows[0], 1);
    b.expect_flags(tag, b.bit_of(F_NO_BACKEND) | b.bit_of(F_HIT), b.bit_of(F_NO_BACKEND));
    b.cycles(10);
    rst_n = 1;
    while (desc_ready !== 1'b1) @(posedge clk);
    ready_cycle = b.model.cycle;
    b.wait_result(tag, result);
    check(b.model.result_accept[int'(tag)] == ready_cycle,
          $sformatf("first packet taken at %0d, ready at %0d",
                    b.model.result_accept[int'(tag)], ready_cycle));
    for (int bank = 0; bank < 4; bank++)
      for (int address_index = 0; address_index < 8; address_index++)
        b.status_read(bank, address_index, value, accept);

    // Tables are cleared but the member table is kept
    b.update_vip(1, 1, 0, 64);
    foreach (flows[i]) void'(b.send_flow(flows[i], 1));
    b.drain();
    b.config_now(AGING_SET, 0, 2, 0, 0);

    // Aging reset alone in mid-traffic
    for (int i = 0; i < 300; i++) void'(b.send_flow(flows[$urandom % flows.size()], 1));
    b.cycles(50);
    #0.2 aging_rst_n = 0;
    b.cycles(60);
    tag = b.send_flow(flows[1], 1);
    b.expect_flags(tag, b.bit_of(F_HIT), b.bit_of(F_HIT));
    aging_rst_n = 1;
    b.drain();
    tag = b.send_config(STATUS_READ, 0, {21'h0, 3'(R_SWEEP), 8'h0});
    b.wait_result(tag, result);
    foreach (flows[i]) void'(b.send_flow(flows[i], 1));
    b.drain();
    b.stop_aging();

    // Core reset under a full descriptor stream, at every phase of the
    // member-write spacing and with a full result FIFO
    foreach (lookup_offsets[i]) reset_entry_case("lookup", ENTRY_LOOKUP, lookup_offsets[i]);
    for (int offset = 18; offset < 27; offset++) reset_entry_case("member", ENTRY_MEMBER, offset);
    reset_entry_case("status", ENTRY_STATUS, 3);
    reset_entry_case("status", ENTRY_STATUS, 8);
    for (int offset = 0; offset < 4; offset++) reset_entry_case("held", ENTRY_LOOKUP, offset, 60);
    check(entry_last != 0, "reset entry: no descriptor taken on E2");
    check(entry_stalled != 0, "reset entry: port never stalled on E0");
    check(entry_pending != 0, "reset entry: no result taken in reset");

    // Sweep count of the highest VIPs and of the two that the update run
    // leaves out, from a quiet core reset
    restart_core();
    for (int vip = 86; vip < 128; vip++) vips.push_back(vip);
    vips.push_back(5);
    vips.push_back(6);
    sweep_count_check(vips, 0);
  endtask

  // ==========================================================================
  // Test: back-pressure on the result stream
  // ==========================================================================

  task automatic test_backpressure();
    logic [295:0] flows [$];
    longint       held_start;
    int           pick;

    b.write_members();
    b.update_vip(1, 1, 0, 64);
    b.update_vip(2, 1, 100, 3);
    for (int i = 0; i < 300; i++) flows.push_back(b.new_flow());

    res_ready_pct = 35;
    for (int i = 0; i < 3000; i++) begin
      pick = int'($urandom % 100);
      if (pick < 60)      void'(b.send_flow(flows[$urandom % flows.size()], 1 + i % 2));
      else if (pick < 75) void'(b.send_flow(b.new_flow(), 1 + i % 2));
      else if (pick < 85) void'(b.send_config(STATUS_READ, 0, {21'h0, 3'($urandom % 8), 6'h0, 2'($urandom % 4)}));
      else if (pick < 90) void'(b.send_config(4'(8 + $urandom % 8), 1, 0));
      else if (pick < 95) void'(b.send_config(POOL_WRITE, 1, 1, 0, 0, $urandom % 3));
      else                void'(b.send_flow(flows[$urandom % flows.size()], 3, 2));
    end
    b.drain();

    // Results held off completely: the engine must stop taking packets
    res_ready_pct = 0;
    held_start = b.model.accepted;
    for (int i = 0; i < 100; i++) void'(b.send_flow(flows[$urandom % flows.size()], 1));
    b.cycles(300);
    check(b.model.accepted - held_start <= 40,
          $sformatf("%0d packets taken with results held off", b.model.accepted - held_start));
    $display("MEASURE packets_taken_with_results_held %0d", b.model.accepted - held_start);
    res_ready_pct = 100;
    b.drain();

    // Short stalls
    for (int round = 0; round < 20; round++) begin
      res_ready_pct = round % 2 == 0 ? 0 : 100;
      for (int i = 0; i < 30; i++) void'(b.send_flow(flows[$urandom % flows.size()], 1));
      b.cycles(7 + round);
    end
    res_ready_pct = 100;
    b.drain();
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================

  task automatic test_random();
    logic [295:0] flows [$];
    logic [295:0] crowded [$];
    int           vips [$];
    int           pick;
    int           vip;
    int           version;
    logic [159:0] result;
    logic [15:0]  tag;

    b.write_members();
    b.update_vip(1, 1, 0, 64);
    b.update_vip(2, 1, 500, 30);
    for (int i = 0; i < 160; i++) crowded.push_back(b.new_flow(i % 4, 3));
    b.config_now(AGING_SET, 0, 3, 0, 0);
    res_ready_pct = 80;
    for (int i = 0; i < 200; i++) begin
      flows.push_back(b.new_flow());
      vips.push_back(1 + i % 3);
    end
    for (int step = 0; step < 9000; step++) begin
      pick = int'($urandom % 1000);
      if (pick < 700) begin
        pick = int'($urandom % flows.size());
        void'(b.send_flow(flows[pick], vips[pick], $urandom % 2));
      end else if (pick < 860) begin
        flows.push_back(b.new_flow());
        vips.push_back(1 + int'($urandom % 3));
        void'(b.send_flow(flows[$], vips[$]));
      end else if (pick < 900) begin
        // Crowded sets, so that inserts are refused
        pick = int'($urandom % crowded.size());
        void'(b.send_flow(crowded[pick], 1 + pick % 2));
      end else if (pick < 930) begin
        void'(b.send_config(STATUS_READ, 0, {21'h0, 3'($urandom % 8), 6'h0, 2'($urandom % 4)}));
      end else if (pick < 960) begin
        vip = 1 + int'($urandom % 3);
        version = int'($urandom % 64);
        void'(b.send_config(4'(1 + $urandom % 6), vip, version,
                          ($urandom % 64) << 16 | ($urandom % 512)));
      end else if (pick < 970) begin
        void'(b.send_config(MEMBER_WRITE, 0, 32'($urandom % 512), 0, member_address(step)));
      end else if (pick < 975) begin
        void'(b.send_config(AGING_SET, 0, 32'($urandom % 4)));
      end else if (pick < 980) begin
        void'(b.send_config(4'(8 + $urandom % 8), 0, $urandom));
      end else begin
        res_ready_pct = 40 + int'($urandom % 61);
      end
      if (flows.size() > 3000) begin
        void'(flows.pop_front());
        void'(vips.pop_front());
      end
    end
    res_ready_pct = 100;
    b.drain();
    $display("INFO: BEGIN accepted %0d refused %0d, %0d refused inserts, %0d aged flows",
             b.model.begin_accepted, b.model.begin_refused,
             b.model.refused_inserts, b.model.aged_flows);
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    logic [295:0] active [$];
    int           active_vip [$];
    real          percent;

    b.write_members();
    for (int vip = 10; vip < 18; vip++) b.update_vip(vip, 1, vip * 24, 24);
    b.settle_sweeps();

    b.traffic(2000, 100, 10, 8, active, active_vip, percent);
    b.model.clear_latency();
    b.traffic(20000, 25, 10, 8, active, active_vip, percent);
    $display("FIGURE throughput_pct %0.2f", percent);
    check(percent >= 99.0, $sformatf("throughput_pct %0.2f%% below 99%%", percent));
    $display("FIGURE latency_cycles %0d", b.model.latency_max);
    $display("MEASURE latency_mean_cycles %0.2f",
             real'(b.model.latency_sum) / real'(b.model.latency_count));

    // One insert per eight cycles in every bank
    b.traffic(10000, 50, 10, 8, active, active_vip, percent);
    $display("MEASURE throughput_50pct_normal %0.2f", percent);
    check(percent >= 99.0, $sformatf("throughput_50pct_normal %0.2f%% below 99%%", percent));

    b.config_now(UPDATE_BEGIN, 10, 2, 0, 0);
    b.config_now(POOL_WRITE, 10, 2, (24 << 16) | 400, 0);
    active.delete();
    active_vip.delete();
    b.traffic(10000, 50, 10, 1, active, active_vip, percent);
    $display("MEASURE throughput_50pct_pending %0.2f", percent);
    check(percent >= 99.0, $sformatf("throughput_50pct_pending %0.2f%% below 99%%", percent));
    b.config_now(UPDATE_COMMIT, 10, 0, 0, 0);
    b.config_now(UPDATE_END, 10, 0, 0, 0);
  endtask

  // ==========================================================================
  // Hash check and run
  // ==========================================================================

  // Values from the reference model
  task automatic check_hash();
    hash_t h;
    check(crc32_bitwise(make_tuple(7, 9), 32'h04C1_1DB7) == hash_tuple(make_tuple(7, 9)).crc_a,
          "table and bitwise CRC differ");
    check(crc32_bitwise(make_tuple(7, 9), 32'h1EDC_6F41) == hash_tuple(make_tuple(7, 9)).crc_b,
          "table and bitwise CRC differ");
    h = hash_tuple(make_tuple(1, 0));
    check(h.crc_a == 32'h38d3a787 && h.crc_b == 32'ha4e292f7, "hash of tuple 1");
    h = hash_tuple(make_tuple(2, 0));
    check(h.crc_a == 32'hd92b85a8 && h.crc_b == 32'h49c53834, "hash of tuple 2");
    h = hash_tuple(make_tuple(12345, 3));
    check(h.crc_a == 32'hd3c2e36c && h.crc_b == 32'h28a62be1, "hash of tuple 12345");
  endtask

  initial begin
    rst_n       = 0;
    aging_rst_n = 0;
    void'($urandom(seed));
    #0.05;
    b = new(bus, u_scoreboard.model, seed);
    check_hash();
    start_engine();
    $display("INFO: test %s, desc_ready at cycle %0d", test, b.model.cycle);

    case (test)
      "table":       test_table();
      "pipeline":    test_pipeline();
      "update":      test_update();
      "transit":     test_transit();
      "onebank":     test_onebank();
      "aging":       begin
                       test_aging();
                       test_aging_set0();
                     end
      "aging_reset": test_aging_reset();
      "aging_set0":  test_aging_set0();
      "reset":       test_reset();
      "backpressure": test_backpressure();
      "random":      test_random();
      "workload":    test_workload();
      default:       u_scoreboard.fail($sformatf("unknown test %s", test));
    endcase

    b.keep_on = 0;
    background_on = 0;
    b.drain();
    b.cycles(20);
    check(b.model.in_flight == 0, "packets without results");
    check(!res_valid, "result left over");
    $display("INFO: %0d packets, %0d results, %0d cycles", b.model.accepted,
             b.model.returned, b.model.cycle);
    if (u_scoreboard.errors() == 0) $display("BENCH PASS");
    else                            $display("BENCH FAIL");
    $finish;
  end

endmodule
