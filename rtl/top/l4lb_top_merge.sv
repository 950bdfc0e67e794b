// ============================================================================
// l4lb_top_merge.sv : result merge of pool output and slot context
// ============================================================================

module l4lb_top_merge (
  input  logic         merge_valid,
  input  logic         merge_lookup,
  input  logic         merge_status,
  input  logic [15:0]  merge_tag,
  input  logic         merge_hit,
  input  logic         merge_inserted,
  input  logic         merge_refused,
  input  logic [31:0]  merge_stat_data,
  input  logic [127:0] out_address,
  input  logic [5:0]   out_version,
  input  logic [9:0]   out_flags,
  output logic         row_write,
  output logic [159:0] row_data
);

  import l4lb_pkg::*;

  logic [9:0]   flags;
  logic [127:0] address;

  // Bank flags
  always_comb begin
    flags                 = out_flags;
    flags[FLAG_HIT]       = out_flags[FLAG_HIT]       | (merge_lookup & merge_hit);
    flags[FLAG_INSERTED]  = out_flags[FLAG_INSERTED]  | (merge_lookup & merge_inserted);
    flags[FLAG_SLOW_PATH] = out_flags[FLAG_SLOW_PATH] | (merge_lookup & merge_refused);
    flags[FLAGS_W-1]      = 1'b0;
  end

  // Status data
  assign address = merge_status ? {96'd0, merge_stat_data} : out_address;

  assign row_write = merge_valid;
  assign row_data  = {flags, out_version, merge_tag, address};

endmodule
