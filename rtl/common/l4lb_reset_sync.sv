// ============================================================================
// l4lb_reset_sync.sv : reset synchronizer, synchronous use
// ============================================================================

module l4lb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Scan flops have no asynchronous reset, so the reset is sampled as data
  l4lb_sync u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (sync_rst_n)
  );

endmodule
