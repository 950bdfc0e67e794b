// ============================================================================
// l4lb_top_aging_tick.sv : time-base tick detector in the core domain
// ============================================================================

module l4lb_top_aging_tick (
  input  logic clk,
  input  logic rst_n,
  input  logic aging_rst_core_n,
  input  logic toggle,
  output logic tick
);

  // Cycles ignored after the aging reset is released in the core domain
  localparam logic [1:0] HOLD_CYCLES = 2'd2;

  logic       toggle_sync;
  logic       toggle_seen;
  logic [1:0] hold;
  logic       ignore;

  l4lb_sync u_toggle_sync (
    .clk      (clk),
    .async_in (toggle),
    .sync_out (toggle_sync)
  );

  // Aging reset window
  // The divider clears the toggle while its reset is applied, and that
  // change must not count as a tick, so it is ignored while the reset is
  // seen low here and for two cycles after.
  always_ff @(posedge clk) begin
    if (!aging_rst_core_n) begin
      hold <= HOLD_CYCLES;
    end else if (!rst_n) begin
      hold <= 2'd0;
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end
  end

  assign ignore = ~aging_rst_core_n | (hold != 2'd0);

  // Edge detect
  // The detector follows the toggle in every cycle, so nothing seen during
  // a core reset or the ignore window is counted later.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= (toggle_sync ^ toggle_seen) & ~ignore;
    end
  end

endmodule
