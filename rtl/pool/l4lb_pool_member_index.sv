// ============================================================================
// l4lb_pool_member_index.sv : multiply-shift member selection
// ============================================================================

module l4lb_pool_member_index (
  input  logic       clk,
  input  logic       reset_n,

  // Stage 5
  input  logic       select_valid,
  input  logic [8:0] base,
  input  logic [8:0] count,
  input  logic [15:0] hash16,

  // Stage 7
  output logic       member_valid,
  output logic [8:0] member_slot
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic        product_valid;
  logic [16:0] product_low;
  logic [16:0] product_high;
  logic [8:0]  product_base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_low   <= '0;
      product_high  <= '0;
      product_base  <= '0;
    end else begin
      product_valid <= select_valid & (count != 9'd0);
      if (select_valid) begin
        product_low  <= count * hash16[7:0];
        product_high <= count * hash16[15:8];
        product_base <= base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum, shift and base
  // --------------------------------------------------------------------------

  // The base is added at bit 16 of the product, so one carry-save sum
  // gives base + (count x hash16 >> 16) modulo 512 in its top bits.
  logic [24:0] slot_sum;

  assign slot_sum = {product_base, 16'd0}
                  + {8'd0, product_low}
                  + {product_high, 8'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      member_valid <= 1'b0;
      member_slot  <= '0;
    end else begin
      member_valid <= product_valid;
      if (product_valid) begin
        member_slot <= slot_sum[24:16];
      end
    end
  end

endmodule
