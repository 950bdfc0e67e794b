// ============================================================================
// l4lb_top_decode.sv : packet kind decode
// ============================================================================

module l4lb_top_decode (
  input  logic [3:0] kind,
  output logic       is_lookup,
  output logic       is_status,
  output logic       is_state_change,
  output logic       is_aging_set,
  output logic       is_member_write
);

  import l4lb_pkg::*;

  assign is_lookup       = (kind == KIND_LOOKUP);
  assign is_status       = (kind == KIND_STATUS_READ);
  assign is_aging_set    = (kind == KIND_AGING_SET);
  assign is_member_write = (kind == KIND_MEMBER_WRITE);
  assign is_state_change = (kind == KIND_UPDATE_BEGIN)
                         | (kind == KIND_UPDATE_COMMIT)
                         | (kind == KIND_UPDATE_END);

endmodule
