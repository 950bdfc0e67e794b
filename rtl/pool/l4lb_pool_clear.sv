// ============================================================================
// l4lb_pool_clear.sv : row counter for table clearing
// ============================================================================

module l4lb_pool_clear (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       update_end,
  output logic       init_active,
  output logic       clear_active,
  output logic       end_active,
  output logic [7:0] clear_row
);

  // The clear after reset covers the filter and the pool table, the clear
  // after UPDATE_END only the filter.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      end_active  <= 1'b0;
      clear_row   <= '0;
    end else begin
      if (clear_active) begin
        clear_row <= clear_row + 8'd1;
      end
      if (clear_active && clear_row == 8'd255) begin
        init_active <= 1'b0;
        end_active  <= 1'b0;
      end
      if (update_end) begin
        end_active <= 1'b1;
      end
    end
  end

  assign clear_active = init_active | end_active;

endmodule
