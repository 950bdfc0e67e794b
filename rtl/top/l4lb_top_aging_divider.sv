// ============================================================================
// l4lb_top_aging_divider.sv : time-base divider on the aging clock
// ============================================================================

module l4lb_top_aging_divider (
  input  logic aging_clk,
  input  logic aging_rst_n,
  output logic toggle
);

  logic [5:0] count;

  // Toggle every 64 cycles
  always_ff @(posedge aging_clk) begin
    if (!aging_rst_n) begin
      count  <= 6'd0;
      toggle <= 1'b0;
    end else begin
      count <= count + 6'd1;
      if (count == 6'd63) begin
        toggle <= ~toggle;
      end
    end
  end

endmodule
