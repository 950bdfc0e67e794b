// ============================================================================
// l4lb_tb_pkg.sv : testbench hash, packet builders and engine model
// ============================================================================

`timescale 1ns / 1ps

package l4lb_tb_pkg;

  // ==========================================================================
  // Kinds, flags and states
  // ==========================================================================

  localparam logic [3:0] LOOKUP        = 4'd0;
  localparam logic [3:0] POOL_WRITE    = 4'd1;
  localparam logic [3:0] MEMBER_WRITE  = 4'd2;
  localparam logic [3:0] AGING_SET     = 4'd3;
  localparam logic [3:0] UPDATE_BEGIN  = 4'd4;
  localparam logic [3:0] UPDATE_COMMIT = 4'd5;
  localparam logic [3:0] UPDATE_END    = 4'd6;
  localparam logic [3:0] STATUS_READ   = 4'd7;

  localparam int F_HIT         = 0;
  localparam int F_INSERTED    = 1;
  localparam int F_SLOW_PATH   = 2;
  localparam int F_NO_BACKEND  = 3;
  localparam int F_STALE       = 4;
  localparam int F_OLD_VERSION = 5;
  localparam int F_CONFIG      = 6;
  localparam int F_REFUSED     = 7;
  localparam int F_UNKNOWN     = 8;

  localparam int NORMAL  = 0;
  localparam int PENDING = 1;
  localparam int TRANSIT = 2;

  localparam int R_HITS    = 0;
  localparam int R_MISSES  = 1;
  localparam int R_INSERTS = 2;
  localparam int R_TOUCHES = 3;
  localparam int R_AGED    = 4;
  localparam int R_SWEEP   = 5;
  localparam int R_QUEUES  = 6;

  localparam int WAYS = 16;

  // One time-base tick is 64 cycles of the 6.4 ns aging clock
  localparam longint TICK_CYCLES = 409;

  // ==========================================================================
  // Hash
  // ==========================================================================

  typedef struct packed {
    logic [31:0] crc_a;
    logic [31:0] crc_b;
    logic [1:0]  bank;
    logic [7:0]  set;
    logic [23:0] digest;
    logic [13:0] index0;
    logic [13:0] index1;
    logic [13:0] index2;
    logic [15:0] hash16;
  } hash_t;

  // Byte-wise tables, filled on first use
  logic [31:0] crc_table_a [256];
  logic [31:0] crc_table_b [256];
  bit          crc_tables_ready = 0;

  function automatic logic [31:0] crc32_bitwise(input logic [295:0] value,
                                                input logic [31:0] poly);
    logic [31:0] state;
    logic        feedback;
    state = 32'hFFFF_FFFF;
    for (int position = 295; position >= 0; position--) begin
      feedback = state[31] ^ value[position];
      state = {state[30:0], 1'b0} ^ (feedback ? poly : 32'h0);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc_byte_entry(input int index, input logic [31:0] poly);
    logic [31:0] state;
    state = 32'(index) << 24;
    for (int i = 0; i < 8; i++)
      state = state[31] ? ({state[30:0], 1'b0} ^ poly) : {state[30:0], 1'b0};
    return state;
  endfunction

  function automatic void crc_tables();
    for (int i = 0; i < 256; i++) begin
      crc_table_a[i] = crc_byte_entry(i, 32'h04C1_1DB7);
      crc_table_b[i] = crc_byte_entry(i, 32'h1EDC_6F41);
    end
    crc_tables_ready = 1;
  endfunction

  // 296 bits are exactly 37 bytes, taken from the top
  function automatic void crc32_pair(input logic [295:0] value, output logic [31:0] crc_a,
                                     output logic [31:0] crc_b);
    logic [7:0] data;
    if (!crc_tables_ready) crc_tables();
    crc_a = 32'hFFFF_FFFF;
    crc_b = 32'hFFFF_FFFF;
    for (int i = 36; i >= 0; i--) begin
      data  = value[i * 8 +: 8];
      crc_a = {crc_a[23:0], 8'h0} ^ crc_table_a[crc_a[31:24] ^ data];
      crc_b = {crc_b[23:0], 8'h0} ^ crc_table_b[crc_b[31:24] ^ data];
    end
  endfunction

  function automatic hash_t hash_tuple(input logic [295:0] value);
    hash_t h;
    crc32_pair(value, h.crc_a, h.crc_b);
    h.bank   = h.crc_a[1:0];
    h.set    = h.crc_a[9:2];
    h.digest = h.crc_b[23:0];
    h.index0 = h.crc_a[23:10];
    h.index1 = {h.crc_a[31:24], h.crc_b[29:24]};
    h.index2 = h.crc_a[13:0] ^ h.crc_b[31:18];
    h.hash16 = h.crc_a[31:16] ^ h.crc_b[15:0];
    return h;
  endfunction

  // Filter macro, row and bit mask of a flow
  function automatic int filter_macro(input hash_t h);
    logic [7:0] mixed;
    mixed = h.index1[13:6] ^ h.index2[13:6];
    return int'(mixed % 8'd3);
  endfunction

  function automatic logic [63:0] filter_mask(input hash_t h);
    return (64'd1 << h.index0[5:0]) | (64'd1 << h.index1[5:0]) | (64'd1 << h.index2[5:0]);
  endfunction

  function automatic logic [33:0] flow_key(input hash_t h);
    return {h.bank, h.set, h.digest};
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic logic [295:0] make_tuple(input int unsigned number, input int unsigned salt);
    logic [127:0] source;
    logic [127:0] destination;
    logic [63:0]  product;
    product     = 64'(number) * 64'd7919;
    source      = {32'h2001_0DB8, 32'h0, salt, number};
    destination = {48'h2001_0DB8_FFFF, 16'h0, product};
    return {8'd6, 16'(80 + number % 3), 16'(1024 + (number & 32'h7FFF)), destination, source};
  endfunction

  function automatic logic [383:0] make_descriptor(input logic [295:0] value, input int vip,
                                                   input logic [15:0] tag);
    logic [383:0] packet;
    packet = '0;
    packet[295:0]   = value;
    packet[302:296] = 7'(vip);
    packet[318:303] = tag;
    return packet;
  endfunction

  function automatic logic [383:0] make_config(input logic [3:0] kind, input int vip,
                                               input logic [15:0] tag, input logic [31:0] arg_a,
                                               input logic [31:0] arg_b, input logic [127:0] data);
    logic [383:0] packet;
    packet = '0;
    packet[127:0]   = data;
    packet[159:128] = arg_a;
    packet[191:160] = arg_b;
    packet[302:296] = 7'(vip);
    packet[318:303] = tag;
    packet[383:380] = kind;
    return packet;
  endfunction

  function automatic logic [127:0] member_address(input int index);
    return {16'hFD00, 16'h00B8, 32'hA5A5_0000 + 32'(index), 32'h0, 32'(index * 2654435761)};
  endfunction

  // ==========================================================================
  // Engine model
  // ==========================================================================

  typedef struct {
    logic [295:0] value;
    int           vip;
    bit           present;
    logic [5:0]   version;
    longint       last_use;
    bit           transient;
    longint       transient_until;
    bit           bound_valid;
    logic [5:0]   bound_version;
  } flow_t;

  class engine_model;

    // Tables
    logic [127:0] member [512];
    bit           member_known [512];
    logic [8:0]   pool_base [256];
    logic [8:0]   pool_count [256];

    // VIP state
    logic [5:0]   vip_current [128];
    logic [5:0]   vip_old [128];
    int           vip_state [128];
    bit           vip_configured [128];
    bit           vip_cleared [128];
    longint       vip_clear_cycle [128];
    int           busy_vips;

    // Transit filter and its clear
    logic [63:0]  filter [3][256];
    bit           end_seen;
    longint       end_accept;
    longint       end_result;

    // Aging
    logic [23:0]  period;
    longint       period_zero_since;
    bit           aging_possible;
    longint       aging_first_cycle;
    int           period_min;

    // Flows
    flow_t        flows [logic [33:0]];
    logic [33:0]  set_keys [1024][$];

    // Status
    longint       hits [4];
    longint       misses [4];
    longint       insert_cycles [4][$];
    longint       last_lookup [4];
    logic [31:0]  last_status [4][8];
    bit           status_seen [4][8];

    // Test expectations by tag
    logic [9:0]   expect_mask [int];
    logic [9:0]   expect_flags [int];

    // Port bookkeeping, written by the scoreboard
    longint       cycle;
    int           in_flight;
    longint       accepted;
    longint       returned;
    longint       latency_max;
    longint       latency_sum;
    longint       latency_count;
    logic [159:0] result_data [int];
    longint       result_accept [int];
    longint       result_cycle [int];

    // Statistics
    int           errors;
    int           aged_flows;
    int           refused_inserts;
    int           begin_accepted;
    int           begin_refused;

    function new();
      foreach (member_known[i]) member_known[i] = 0;
      errors        = 0;
      cycle         = 0;
      in_flight     = 0;
      accepted      = 0;
      returned      = 0;
      latency_max   = 0;
      latency_sum   = 0;
      latency_count = 0;
      core_reset();
    endfunction

    function bit has_result(input logic [15:0] tag);
      return result_data.exists(int'(tag));
    endfunction

    function void clear_latency();
      latency_max   = 0;
      latency_sum   = 0;
      latency_count = 0;
    endfunction

    function void fail(input string text);
      errors++;
      if (errors <= 40) $display("BENCH ERROR: %s", text);
    endfunction

    function void core_reset();
      foreach (pool_base[i]) begin
        pool_base[i]  = 0;
        pool_count[i] = 0;
      end
      foreach (vip_current[i]) begin
        vip_current[i]     = 0;
        vip_old[i]         = 0;
        vip_state[i]       = NORMAL;
        vip_configured[i]  = 0;
        vip_cleared[i]     = 0;
        vip_clear_cycle[i] = 0;
      end
      busy_vips = 0;
      clear_filter();
      end_seen          = 0;
      period            = 0;
      period_zero_since = 0;
      aging_possible    = 0;
      aging_first_cycle = 0;
      period_min        = 0;
      flows.delete();
      foreach (set_keys[i]) set_keys[i].delete();
      for (int b = 0; b < 4; b++) begin
        hits[b]   = 0;
        misses[b] = 0;
        insert_cycles[b].delete();
        last_lookup[b] = -100000;
        for (int r = 0; r < 8; r++) begin
          last_status[b][r] = 0;
          status_seen[b][r] = 0;
        end
      end
    endfunction

    function void clear_filter();
      for (int macro = 0; macro < 3; macro++)
        for (int row = 0; row < 256; row++)
          filter[macro][row] = '0;
    endfunction

    // Shortest time an entry is known to survive after its last hit
    function longint hold_cycles();
      if (!aging_possible) return 64'h7FFF_FFFF_FFFF;
      if (period_min <= 1) return 0;
      return longint'(period_min - 1) * TICK_CYCLES - 40;
    endfunction

    // Once aging is stopped, a running sweep makes at most one more visit
    function bit may_be_gone(input flow_t f, input longint cycle);
      if (!aging_possible) return 0;
      if (period == 0 && f.last_use > period_zero_since) return 0;
      return cycle - f.last_use > hold_cycles();
    endfunction

    function bit filter_set(input hash_t h);
      return (filter[filter_macro(h)][h.index0[13:6]] & filter_mask(h)) == filter_mask(h);
    endfunction

    function void filter_add(input hash_t h);
      int macro;
      macro = filter_macro(h);
      filter[macro][h.index0[13:6]] = filter[macro][h.index0[13:6]] | filter_mask(h);
    endfunction

    function logic [5:0] miss_version(input int vip, input hash_t h);
      if (!vip_configured[vip]) return vip_current[vip];
      if (vip_state[vip] == NORMAL) return vip_current[vip];
      if (vip_state[vip] == PENDING) return vip_old[vip];
      if (filter_set(h)) return vip_old[vip];
      return vip_current[vip];
    endfunction

    function void expect_result(input logic [15:0] tag, input logic [9:0] mask,
                                input logic [9:0] flags);
      expect_mask[int'(tag)]  = mask;
      expect_flags[int'(tag)] = flags;
    endfunction

    // Flows not hit since the given cycle are gone from the bank
    function int expire_before(input int bank, input longint cycle);
      int count;
      count = 0;
      foreach (flows[key]) begin
        if (int'(key[33:32]) == bank && flows[key].present && flows[key].last_use < cycle) begin
          flows[key].present     = 0;
          flows[key].bound_valid = 0;
          count++;
        end
      end
      return count;
    endfunction

    function int set_occupancy(input int bank, input int set);
      int count;
      count = 0;
      foreach (set_keys[bank * 256 + set][i])
        if (flows[set_keys[bank * 256 + set][i]].present) count++;
      return count;
    endfunction

    function bit flow_present(input logic [295:0] value);
      logic [33:0] key;
      key = flow_key(hash_tuple(value));
      return flows.exists(key) && flows[key].present;
    endfunction

    // Refuse a tuple that would alias a different flow of the model
    function bit tuple_usable(input logic [295:0] value);
      logic [33:0] key;
      key = flow_key(hash_tuple(value));
      return !flows.exists(key) || flows[key].value == value;
    endfunction

    // ------------------------------------------------------------------------
    // Packet processing, in stream order
    // ------------------------------------------------------------------------

    function void process(input logic [383:0] packet, input longint accept_cycle,
                          input longint result_cycle, input bit have_actual,
                          input logic [159:0] actual, output logic [159:0] produced);
      logic [3:0]   kind;
      logic [15:0]  tag;
      logic [159:0] expected;
      logic [159:0] care;
      kind = packet[383:380];
      tag  = packet[318:303];
      if (kind == LOOKUP)
        lookup(packet, accept_cycle, result_cycle, have_actual, actual, expected, care);
      else
        configure(packet, accept_cycle, result_cycle, have_actual, actual, expected, care);
      produced = expected;
      if (!have_actual) return;

      if ((actual & care) !== (expected & care))
        fail($sformatf("tag %0d kind %0d accepted at %0d: result %h, expected %h (care %h)",
                       tag, kind, accept_cycle, actual, expected, care));
      if (expect_mask.exists(int'(tag))) begin
        if ((actual[159:150] & expect_mask[int'(tag)]) !== expect_flags[int'(tag)])
          fail($sformatf("tag %0d: flags %b, test expects %b under mask %b", tag,
                         actual[159:150], expect_flags[int'(tag)], expect_mask[int'(tag)]));
        expect_mask.delete(int'(tag));
        expect_flags.delete(int'(tag));
      end
    endfunction

    function void lookup(input logic [383:0] packet, input longint accept_cycle,
                         input longint result_cycle, input bit have_actual,
                         input logic [159:0] actual, output logic [159:0] expected,
                         output logic [159:0] care);
      hash_t       h;
      int          vip;
      logic [33:0] key;
      flow_t       f;
      bit          configured;
      bit          may_hit;
      bit          must_hit;
      bit          hit;
      bit          stale;
      bit          refused;
      bit          may_refuse;
      bit          must_refuse;
      int          lower;
      int          upper;
      int          set_index;
      logic [5:0]  version;
      logic [9:0]  flags;
      logic [9:0]  free_flags;
      logic [127:0] address;
      bit          address_known;
      int          row;
      int          index;

      h          = hash_tuple(packet[295:0]);
      vip        = int'(packet[302:296]);
      key        = flow_key(h);
      set_index  = int'({h.bank, h.set});
      configured = vip_configured[vip];

      if (!flows.exists(key)) begin
        f.value           = packet[295:0];
        f.vip             = vip;
        f.present         = 0;
        f.version         = 0;
        f.last_use        = 0;
        f.transient       = 0;
        f.transient_until = 0;
        f.bound_valid     = 0;
        f.bound_version   = 0;
        flows[key] = f;
        set_keys[set_index].push_back(key);
      end
      f = flows[key];
      if (f.value != packet[295:0])
        fail($sformatf("testbench drove two tuples with one digest, key %h", key));

      // Hit or miss
      may_hit  = f.present || (f.transient && accept_cycle < f.transient_until);
      must_hit = f.present && !may_be_gone(f, accept_cycle);
      hit      = have_actual ? actual[150 + F_HIT] : f.present;
      if (hit && !may_hit)
        fail($sformatf("tag %0d: hit for a flow with no entry (bank %0d set %0d)",
                       packet[318:303], h.bank, h.set));
      if (!hit && must_hit)
        fail($sformatf("tag %0d: miss for a flow with a live entry (bank %0d set %0d, last use %0d)",
                       packet[318:303], h.bank, h.set, f.last_use));
      if (!hit && f.present) begin
        aged_flows++;
        f.present     = 0;
        f.bound_valid = 0;
      end

      flags      = '0;
      free_flags = '0;
      stale      = 0;
      refused    = 0;
      if (hit && f.present) begin
        version = f.version;
        stale   = version != vip_current[vip] && version != vip_old[vip];
      end else begin
        version = miss_version(vip, h);
      end

      if (hit) begin
        flags[F_HIT] = 1;
        if (stale) begin
          flags[F_STALE]      = 1;
          flags[F_SLOW_PATH]  = 1;
          flags[F_NO_BACKEND] = 1;
        end
      end else begin
        // Occupancy of the set by other flows
        lower = 0;
        upper = 0;
        foreach (set_keys[set_index][i]) begin
          logic [33:0] other;
          other = set_keys[set_index][i];
          if (other == key) continue;
          if (flows[other].present) begin
            upper++;
            if (!may_be_gone(flows[other], accept_cycle)) lower++;
          end else if (flows[other].transient && accept_cycle < flows[other].transient_until) begin
            upper++;
          end
        end
        must_refuse = lower >= WAYS;
        may_refuse  = upper >= WAYS;
        // An unconfigured VIP's result carries SLOW_PATH whether or not the
        // insert was refused, so its refusal is taken from the model alone
        refused     = (have_actual && configured) ? (actual[150 + F_SLOW_PATH] && !actual[150 + F_INSERTED])
                                                  : must_refuse;
        if (refused && !may_refuse)
          fail($sformatf("tag %0d: insert refused with at most %0d other entries in bank %0d set %0d (VIP %0d state %0d configured %0d, accepted at %0d)",
                         packet[318:303], upper, h.bank, h.set, vip, vip_state[vip],
                         configured, accept_cycle));
        if (!refused && must_refuse)
          fail($sformatf("tag %0d: insert not refused in a full set (bank %0d set %0d)",
                         packet[318:303], h.bank, h.set));
        if (refused) begin
          flags[F_SLOW_PATH] = 1;
          refused_inserts++;
        end else if (configured) begin
          flags[F_INSERTED] = 1;
        end else begin
          // A discarded entry is never written back, and the flag is left free
          free_flags[F_INSERTED] = 1;
        end
      end

      // A lookup of an unconfigured VIP has no backend and goes to the slow path
      if (!configured) begin
        flags[F_NO_BACKEND] = 1;
        flags[F_SLOW_PATH]  = 1;
      end

      // Member selection
      address       = '0;
      address_known = 1;
      if (!stale && configured) begin
        row = vip * 2 + int'(version[0]);
        if (pool_count[row] == 0) begin
          flags[F_NO_BACKEND] = 1;
        end else begin
          index = int'((pool_base[row] + ((32'(pool_count[row]) * 32'(h.hash16)) >> 16)) % 512);
          address       = member[index];
          address_known = member_known[index];
        end
      end
      if (version == vip_old[vip] && version != vip_current[vip])
        flags[F_OLD_VERSION] = 1;

      expected = {flags, version, packet[318:303], address};
      care     = {~free_flags, 6'h3F, 16'hFFFF, {128{address_known}}};

      // Model update
      if (hit) hits[h.bank]++;
      else     misses[h.bank]++;
      last_lookup[h.bank] = accept_cycle;
      if (hit && f.present && !stale) begin
        f.last_use = accept_cycle;
      end else if (!hit) begin
        if (!refused && configured) begin
          f.present  = 1;
          f.version  = version;
          f.last_use = accept_cycle;
          insert_cycles[h.bank].push_back(accept_cycle);
        end
        if (!configured) begin
          f.transient       = 1;
          f.transient_until = result_cycle;
        end
        if (configured && vip_state[vip] == PENDING) begin
          filter_add(h);
        end
      end
      if (configured && version == vip_old[vip]) begin
        vip_cleared[vip]     = 1;
        vip_clear_cycle[vip] = accept_cycle;
      end

      // One version per flow unless the slow path was told
      if (configured && !(have_actual ? actual[150 + F_SLOW_PATH] : flags[F_SLOW_PATH])) begin
        if (f.bound_valid && f.bound_version != version)
          fail($sformatf("tag %0d: flow changed version %0d to %0d without SLOW_PATH",
                         packet[318:303], f.bound_version, version));
        f.bound_valid   = 1;
        f.bound_version = version;
      end
      flows[key] = f;
    endfunction

    function void configure(input logic [383:0] packet, input longint accept_cycle,
                            input longint result_cycle, input bit have_actual,
                            input logic [159:0] actual, output logic [159:0] expected,
                            output logic [159:0] care);
      logic [3:0]   kind;
      int           vip;
      logic [31:0]  arg_a;
      logic [31:0]  arg_b;
      logic [9:0]   flags;
      logic [9:0]   free_flags;
      logic [127:0] address;
      logic [127:0] address_care;
      bit           accepted;
      kind         = packet[383:380];
      vip          = int'(packet[302:296]);
      arg_a        = packet[159:128];
      arg_b        = packet[191:160];
      flags        = '0;
      free_flags   = '0;
      address      = '0;
      address_care = '1;
      accepted     = 1;
      flags[F_CONFIG] = 1;

      case (kind)
        POOL_WRITE: begin
          accepted = vip_state[vip] == PENDING && arg_a[5:0] == vip_current[vip];
          if (accepted) begin
            pool_base[vip * 2 + int'(arg_a[0])]  = arg_b[8:0];
            pool_count[vip * 2 + int'(arg_a[0])] = arg_b[24:16];
          end
        end
        MEMBER_WRITE: begin
          member[arg_a[8:0]]       = packet[127:0];
          member_known[arg_a[8:0]] = 1;
        end
        AGING_SET: begin
          if (arg_a[23:0] == 0 && period != 0) period_zero_since = result_cycle;
          period = arg_a[23:0];
          if (period != 0) begin
            if (!aging_possible) aging_first_cycle = accept_cycle;
            aging_possible = 1;
            if (period_min == 0 || int'(period) < period_min) period_min = int'(period);
          end
        end
        UPDATE_BEGIN: begin
          bit must_refuse;
          bit may_refuse;
          bit count_may_be_low;
          bit count_must_be_low;
          bit clear_must_run;
          bit clear_may_run;
          longint since;
          longint interval;

          // Sweep count of the VIP
          if (!vip_cleared[vip]) begin
            count_may_be_low  = 0;
            count_must_be_low = 0;
          end else if (!aging_possible) begin
            count_may_be_low  = 1;
            count_must_be_low = 1;
          end else if (period == 0 && vip_clear_cycle[vip] > period_zero_since) begin
            count_may_be_low  = 1;
            count_must_be_low = 1;
          end else begin
            since    = vip_clear_cycle[vip] > aging_first_cycle ? vip_clear_cycle[vip]
                                                                : aging_first_cycle;
            interval = longint'(period_min - 1) * TICK_CYCLES + 256;
            count_may_be_low  = 1;
            count_must_be_low = (result_cycle - since) < 2 * interval;
          end

          // Filter clear after the last UPDATE_END
          clear_must_run = end_seen && result_cycle < end_accept + 263;
          clear_may_run  = end_seen && accept_cycle < end_result + 280;

          must_refuse = vip_state[vip] != NORMAL
                     || busy_vips != 0
                     || arg_a[0] == vip_current[vip][0]
                     || arg_a[5:0] == vip_old[vip]
                     || count_must_be_low
                     || clear_must_run;
          may_refuse  = must_refuse || count_may_be_low || clear_may_run;
          accepted    = have_actual ? !actual[150 + F_REFUSED] : !may_refuse;
          if (!accepted && !may_refuse)
            fail($sformatf("UPDATE_BEGIN of VIP %0d to %0d refused at %0d", vip, arg_a[5:0],
                           accept_cycle));
          if (accepted && must_refuse)
            fail($sformatf("UPDATE_BEGIN of VIP %0d to %0d accepted at %0d against the rules",
                           vip, arg_a[5:0], accept_cycle));
          if (accepted) begin
            begin_accepted++;
            vip_old[vip]         = vip_current[vip];
            vip_current[vip]     = arg_a[5:0];
            vip_state[vip]       = PENDING;
            vip_cleared[vip]     = 1;
            vip_clear_cycle[vip] = accept_cycle;
            busy_vips++;
          end else begin
            begin_refused++;
          end
        end
        UPDATE_COMMIT: begin
          accepted = vip_state[vip] == PENDING;
          if (accepted) begin
            vip_state[vip]      = TRANSIT;
            vip_configured[vip] = 1;
          end
        end
        UPDATE_END: begin
          accepted = vip_state[vip] == TRANSIT;
          if (accepted) begin
            vip_state[vip] = NORMAL;
            busy_vips--;
            clear_filter();
            end_seen   = 1;
            end_accept = accept_cycle;
            end_result = result_cycle;
          end
        end
        STATUS_READ: begin
          address_care = status_check(int'(arg_a[1:0]), int'(arg_a[10:8]), accept_cycle,
                                      have_actual, actual[31:0], address);
        end
        default: begin
          accepted = 0;
          flags[F_UNKNOWN] = 1;
        end
      endcase

      if (!accepted) flags[F_REFUSED] = 1;
      expected = {flags, vip_current[vip], packet[318:303], address};
      care     = {~free_flags, 6'h3F, 16'hFFFF, address_care};
    endfunction

    // Checks a status word against the model's bounds and returns the care mask
    function logic [127:0] status_check(input int bank, input int address_index,
                                        input longint accept_cycle, input bit have_actual,
                                        input logic [31:0] seen, output logic [127:0] nominal);
      logic [31:0] value;
      longint      upper;
      longint      lower;
      bit          quiet;
      value   = have_actual ? seen : 32'h0;
      nominal = '0;
      quiet   = accept_cycle - last_lookup[bank] > 300;

      case (address_index)
        R_HITS: begin
          nominal[31:0] = 32'(hits[bank]);
          return '1;
        end
        R_MISSES: begin
          nominal[31:0] = 32'(misses[bank]);
          return '1;
        end
        R_INSERTS: begin
          upper = insert_cycles[bank].size();
          lower = 0;
          foreach (insert_cycles[bank][i])
            if (insert_cycles[bank][i] < accept_cycle - 400) lower++;
          if (!have_actual) value = 32'(upper);
          if (longint'(value) > upper || longint'(value) < lower)
            fail($sformatf("bank %0d INSERTS %0d outside %0d..%0d at %0d", bank, value, lower,
                           upper, accept_cycle));
        end
        R_TOUCHES: begin
          if (!aging_possible && value != 0)
            fail($sformatf("bank %0d TOUCHES %0d with aging never on", bank, value));
          if (longint'(value) > hits[bank])
            fail($sformatf("bank %0d TOUCHES %0d above HITS %0d", bank, value, hits[bank]));
        end
        R_AGED: begin
          if (!aging_possible && value != 0)
            fail($sformatf("bank %0d AGED %0d with aging never on", bank, value));
          if (longint'(value) > insert_cycles[bank].size())
            fail($sformatf("bank %0d AGED %0d above inserts", bank, value));
        end
        R_SWEEP: begin
          if (!aging_possible && value != 0)
            fail($sformatf("bank %0d SWEEP %h with aging never on", bank, value));
        end
        R_QUEUES: begin
          if (value[3:0] > 8 || value[11:8] > 8)
            fail($sformatf("bank %0d QUEUES %h beyond eight entries", bank, value));
          if (!aging_possible && value[11:8] != 0)
            fail($sformatf("bank %0d QUEUES %h holds touches with aging never on", bank, value));
          if (quiet && (value[3:0] != 0 || value[11:8] != 0))
            fail($sformatf("bank %0d QUEUES %h after 300 quiet cycles", bank, value));
        end
        default: begin
          return '1;
        end
      endcase

      // Counters never go back between reads
      if (address_index != R_QUEUES && status_seen[bank][address_index]) begin
        if (address_index == R_SWEEP) begin
          if (value[15:0] < last_status[bank][address_index][15:0])
            fail($sformatf("bank %0d SWEEP count went back", bank));
        end else if (value < last_status[bank][address_index]) begin
          fail($sformatf("bank %0d address_index %0d went back from %0d to %0d", bank, address_index,
                         last_status[bank][address_index], value));
        end
      end
      last_status[bank][address_index] = value;
      status_seen[bank][address_index] = 1;
      nominal[31:0] = value;
      return {96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF, 32'h0};
    endfunction

  endclass

endpackage
