// ============================================================================
// l4lb_sync.sv : two-flop synchronizer for a level signal
// ============================================================================

module l4lb_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  // No reset: the chain settles within two cycles of any reset
  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
