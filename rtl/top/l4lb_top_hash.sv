// ============================================================================
// l4lb_top_hash.sv : two-stage flow hash, CRC-32 A and B
// ============================================================================

module l4lb_top_hash (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         stage1_load,
  input  logic         stage2_load,
  input  logic [163:0] tuple_high,
  input  logic [131:0] tuple_low,
  output logic [31:0]  crc_a,
  output logic [31:0]  crc_b
);

  import l4lb_pkg::*;

  // The tuple is split at bit 132 so both stages have about 82 XOR terms
  // per bit. Stage 1 shifts in bits 295:132, stage 2 continues with 131:0.
  logic [31:0] partial_a_next;
  logic [31:0] partial_b_next;
  logic [31:0] partial_a;
  logic [31:0] partial_b;
  logic [31:0] crc_a_next;
  logic [31:0] crc_b_next;
  logic        stage1_clk;
  logic        stage2_clk;

  // Stage 1
  l4lb_top_crc #(
    .POLY   (CRC_A_POLY),
    .DATA_W (164)
  ) u_crc_a_high (
    .state_in  (32'hFFFF_FFFF),
    .data_in   (tuple_high),
    .state_out (partial_a_next)
  );

  l4lb_top_crc #(
    .POLY   (CRC_B_POLY),
    .DATA_W (164)
  ) u_crc_b_high (
    .state_in  (32'hFFFF_FFFF),
    .data_in   (tuple_high),
    .state_out (partial_b_next)
  );

  l4lb_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stage1_load),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    partial_a <= partial_a_next;
    partial_b <= partial_b_next;
  end

  // Stage 2
  l4lb_top_crc #(
    .POLY   (CRC_A_POLY),
    .DATA_W (132)
  ) u_crc_a_low (
    .state_in  (partial_a),
    .data_in   (tuple_low),
    .state_out (crc_a_next)
  );

  l4lb_top_crc #(
    .POLY   (CRC_B_POLY),
    .DATA_W (132)
  ) u_crc_b_low (
    .state_in  (partial_b),
    .data_in   (tuple_low),
    .state_out (crc_b_next)
  );

  l4lb_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage2_load),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    crc_a <= crc_a_next;
    crc_b <= crc_b_next;
  end

endmodule
