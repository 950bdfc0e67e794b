// ============================================================================
// l4lb_top_ingress.sv : ingress register with skid buffer
// ============================================================================

module l4lb_top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept_enable,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [383:0] desc_data,
  input  logic         packet_take,
  output logic         packet_valid,
  output logic [322:0] packet
);

  // Bits 379:319 of a packet are unused and never stored
  logic [322:0] incoming;
  logic [322:0] skid;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         accept;
  logic         main_load;
  logic         main_fill;
  logic         skid_load;
  logic         main_clk;
  logic         skid_clk;
  logic         ready;

  assign incoming = {desc_data[383:380], desc_data[318:0]};

  // The synchronized reset takes desc_ready low one cycle ahead of the edge
  // at which it resets these registers, so no descriptor is taken on that edge
  assign desc_ready = ready & rst_n;

  // Handshake
  assign accept          = desc_valid & desc_ready;
  assign main_load       = ~packet_valid | packet_take;
  assign main_fill       = main_load & (skid_valid | accept);
  assign skid_load       = accept & ~main_load;
  assign skid_valid_next = skid_valid ? ~main_load : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      skid_valid   <= 1'b0;
      ready        <= 1'b0;
    end else begin
      if (main_load) begin
        packet_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready      <= accept_enable & ~skid_valid_next;
    end
  end

  // Skid register
  l4lb_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // Ingress register
  l4lb_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_fill),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    packet <= skid_valid ? skid : incoming;
  end

endmodule
