// ============================================================================
// l4lb_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module l4lb_xcheck_tb;

  import l4lb_pkg::*;

  logic                   clk;
  logic                   rst_n;
  logic                   aging_clk;
  logic                   aging_rst_n;
  logic                   desc_valid;
  logic                   desc_ready;
  logic [DESC_W-1:0]      desc_data;
  logic                   res_valid;
  logic                   res_ready;
  logic [RESULT_W-1:0]    res_data;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  l4lb_top dut (.*);

  // Clocks
  initial clk = 1'b0;
  always #0.5 clk = ~clk;
  initial aging_clk = 1'b0;
  always #3.2 aging_clk = ~aging_clk;

  // A run without reset is the spoilt input on which the check must fail
  int unsigned checked;
  int unsigned unknown;
  bit          skip_reset;

  initial begin
    skip_reset  = $test$plusargs("no_reset");
    desc_valid  = 1'b0;
    desc_data   = '0;
    res_ready   = 1'b1;
    scan_en     = 1'b0;
    scan_in     = '0;
    rst_n       = skip_reset;
    aging_rst_n = skip_reset;
    repeat (20) @(posedge clk);
    rst_n       = 1'b1;
    aging_rst_n = 1'b1;
  end

  // Control outputs from the first edge after reset, through the clearing
  // and a few packets once the engine takes them
  always @(negedge clk) begin
    if ($time > 24) begin
      checked++;
      if ($isunknown({desc_ready, res_valid})) begin
        unknown++;
        if (unknown <= 5) $display("XCHECK unknown control output at %0t: desc_ready=%b res_valid=%b", $time, desc_ready, res_valid);
      end
      if (desc_ready === 1'b1 && !desc_valid) begin
        desc_valid <= 1'b1;
        desc_data  <= {4'd0, 61'd0, 16'hbeef, 7'd3, {37{8'h5a}}};
      end else if (desc_ready === 1'b1) begin
        desc_valid <= 1'b0;
      end
    end
  end

  initial begin
    repeat (600) @(posedge clk);
    $display("XCHECK %0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
