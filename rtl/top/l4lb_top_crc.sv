// ============================================================================
// l4lb_top_crc.sv : parallel CRC-32 over a data word
// ============================================================================

module l4lb_top_crc #(
  parameter logic [31:0] POLY   = 32'h04C11DB7,
  parameter int          DATA_W = 148
) (
  input  logic [31:0]       state_in,
  input  logic [DATA_W-1:0] data_in,
  output logic [31:0]       state_out
);

  localparam int TERMS = 32 + DATA_W;

  // Terms of every state bit after shifting in data_in from its top bit
  // down. Term DATA_W + i is state_in[i], term k is data_in[k].
  function automatic logic [31:0][TERMS-1:0] term_masks();
    logic [31:0][TERMS-1:0] state;
    logic [TERMS-1:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = TERMS'(1) << (DATA_W + i);
    end
    for (int k = DATA_W - 1; k >= 0; k--) begin
      feedback = state[31] ^ (TERMS'(1) << k);
      for (int i = 31; i > 0; i--) begin
        state[i] = POLY[i] ? (state[i-1] ^ feedback) : state[i-1];
      end
      state[0] = POLY[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [31:0][TERMS-1:0] MASKS = term_masks();

  logic [TERMS-1:0] terms;

  assign terms = {state_in, data_in};

  // XOR network
  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign state_out[j] = ^(terms & MASKS[j]);
  end

endmodule
