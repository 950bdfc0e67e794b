// ============================================================================
// l4lb_top_response_mux.sv : bank response select and version fan-out
// ============================================================================

module l4lb_top_response_mux (
  input  logic [3:0]       lookup_select,
  input  logic [3:0]       status_select,

  // Bank responses, loaded at D+2
  input  logic [3:0]       bank_rsp_valid,
  input  logic [3:0]       bank_rsp_hit,
  input  logic [3:0][5:0]  bank_rsp_version,
  input  logic [3:0]       bank_rsp_pending,
  input  logic [3:0]       bank_rsp_inserted,
  input  logic [3:0]       bank_rsp_refused,
  input  logic [3:0][31:0] bank_stat_data,

  // Pool miss version, loaded at D+2
  input  logic             pool_ver_valid,
  input  logic             pool_ver_discard,
  output logic [3:0]       bank_ver_valid,

  // To the pool
  output logic             pool_rsp_valid,
  output logic             pool_rsp_hit,
  output logic [5:0]       pool_rsp_version,
  output logic             pool_rsp_pending,

  // To the slot context
  output logic             rsp_hit,
  output logic             rsp_inserted,
  output logic             rsp_refused,
  output logic [31:0]      rsp_stat_data
);

  logic        inserted;
  logic        refused;
  logic        discard;

  // Lookup response
  always_comb begin
    pool_rsp_valid   = 1'b0;
    pool_rsp_hit     = 1'b0;
    pool_rsp_version = 6'd0;
    pool_rsp_pending = 1'b0;
    inserted         = 1'b0;
    refused          = 1'b0;
    for (int i = 0; i < 4; i++) begin
      pool_rsp_valid   = pool_rsp_valid   | (lookup_select[i] & bank_rsp_valid[i]);
      pool_rsp_hit     = pool_rsp_hit     | (lookup_select[i] & bank_rsp_hit[i]);
      pool_rsp_version = pool_rsp_version | ({6{lookup_select[i]}} & bank_rsp_version[i]);
      pool_rsp_pending = pool_rsp_pending | (lookup_select[i] & bank_rsp_pending[i]);
      inserted         = inserted         | (lookup_select[i] & bank_rsp_inserted[i]);
      refused          = refused          | (lookup_select[i] & bank_rsp_refused[i]);
    end
  end

  // Status read data
  always_comb begin
    rsp_stat_data = 32'd0;
    for (int i = 0; i < 4; i++) begin
      rsp_stat_data = rsp_stat_data | ({32{status_select[i]}} & bank_stat_data[i]);
    end
  end

  // Miss version only to the bank that holds the slot
  assign bank_ver_valid = {4{pool_ver_valid}} & lookup_select;

  // A pending entry of an unconfigured VIP is discarded, so it is not
  // reported as inserted
  assign discard      = pool_ver_valid & pool_ver_discard;
  assign rsp_hit      = pool_rsp_hit;
  assign rsp_inserted = inserted & ~discard;
  assign rsp_refused  = refused;

endmodule
