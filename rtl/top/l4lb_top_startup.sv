// ============================================================================
// l4lb_top_startup.sv : accept enable after reset and initialisation
// ============================================================================

module l4lb_top_startup (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       aging_rst_core_n,
  input  logic [3:0] req_ready,
  input  logic       lkp_ready,
  output logic       accept_enable
);

  logic [1:0] settle;
  logic [4:0] ready_seen;

  // Readiness is collected only after the partitions have registered
  // their reset, because a ready flop can still show its value from
  // before the reset in the first cycles after release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle        <= 2'd0;
      ready_seen    <= 5'd0;
      accept_enable <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end else begin
        ready_seen <= ready_seen | {lkp_ready, req_ready};
      end
      accept_enable <= (&ready_seen) & aging_rst_core_n;
    end
  end

endmodule
