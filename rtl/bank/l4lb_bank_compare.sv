// ============================================================================
// l4lb_bank_compare.sv : way and pending compare, allocation
// ============================================================================

module l4lb_bank_compare
  import l4lb_pkg::*;
#(
  parameter int WAY_BITS = $clog2(WAYS)
) (
  input  logic [WAYS*32-1:0]                read_data,
  input  logic [7:0]                        lookup_set,
  input  logic [DIGEST_W-1:0]               lookup_digest,

  input  logic [PENDING-1:0]                entry_valid,
  input  logic [PENDING-1:0]                entry_version_valid,
  input  logic [PENDING-1:0][7:0]           entry_set,
  input  logic [PENDING-1:0][DIGEST_W-1:0]  entry_digest,
  input  logic [PENDING-1:0][WAY_BITS-1:0]  entry_way,
  input  logic [PENDING-1:0][VERSION_W-1:0] entry_version,
  input  logic [WAYS-1:0]                   way_touch_busy,

  output logic [WAYS-1:0]                   way_valid,
  output logic [WAYS-1:0]                   way_idle,
  output logic [WAYS-1:0]                   way_claimed,
  output logic [WAYS-1:0]                   way_hit,
  output logic                              table_hit,
  output logic [WAY_BITS-1:0]               table_way,
  output logic [VERSION_W-1:0]              table_version,
  output logic                              table_idle,
  output logic                              pending_hit,
  output logic                              pending_version_valid,
  output logic [VERSION_W-1:0]              pending_version,
  output logic                              way_free,
  output logic [WAY_BITS-1:0]               free_way
);

  // ==========================================================================
  // Table ways
  // ==========================================================================

  logic [WAYS-1:0][31:0] way_entry;
  logic [WAYS-1:0]       free_vector;
  logic [WAYS-1:0]       lowest_free;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = read_data[32*w +: 32];
      way_valid[w] = way_entry[w][30];
      way_idle[w]  = way_entry[w][31];
      way_hit[w]   = way_valid[w] && (way_entry[w][DIGEST_W-1:0] == lookup_digest);
    end
  end

  // Pending claims on this set
  logic [PENDING-1:0] entry_same_set;

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      entry_same_set[e] = entry_valid[e] && (entry_set[e] == lookup_set);
    end
    for (int w = 0; w < WAYS; w++) begin
      way_claimed[w] = 1'b0;
      for (int e = 0; e < PENDING; e++) begin
        way_claimed[w] = way_claimed[w] || (entry_same_set[e] && (entry_way[e] == WAY_BITS'(w)));
      end
    end
  end

  assign table_hit = |way_hit;

  // A digest is inserted only after it missed the set and every pending entry,
  // so at most one way hits. The hit vector selects without a priority chain,
  // which keeps the read data to response path short.

  always_comb begin
    table_way     = '0;
    table_version = '0;
    table_idle    = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        table_way     = table_way | WAY_BITS'(w);
        table_version = table_version | way_entry[w][24 +: VERSION_W];
        table_idle    = table_idle | way_idle[w];
      end
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  assign free_vector = ~way_valid & ~way_claimed & ~way_touch_busy;
  assign way_free    = |free_vector;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      lowest_free[w] = free_vector[w] && !below;
      below = below || free_vector[w];
    end
  end

  always_comb begin
    free_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (lowest_free[w]) begin
        free_way = free_way | WAY_BITS'(w);
      end
    end
  end

  // ==========================================================================
  // Pending entries
  // ==========================================================================

  logic [PENDING-1:0] entry_match;

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      entry_match[e] = entry_same_set[e] && (entry_digest[e] == lookup_digest);
    end
  end

  assign pending_hit = |entry_match;

  // One pending entry at most holds a digest of a set

  always_comb begin
    pending_version_valid = 1'b0;
    pending_version       = '0;
    for (int e = 0; e < PENDING; e++) begin
      if (entry_match[e]) begin
        pending_version_valid = pending_version_valid | entry_version_valid[e];
        pending_version       = pending_version | entry_version[e];
      end
    end
  end

endmodule
