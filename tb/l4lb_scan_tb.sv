// ============================================================================
// l4lb_scan_tb.sv : scan shift through the routed netlists
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Shift stimulus and checker for a group of chains
// ----------------------------------------------------------------------------
// Each scan flop has only an inverted output, so a chain of odd length hands
// out the complement of what went in. Chain lengths come from the plusargs
// chain_length_<n>, which the make include takes from the chain report.
module l4lb_scan_check #(
  parameter int    CHAINS = 1,
  parameter string LEVEL  = "level"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 4096;
  localparam int TAIL       = 64;

  int unsigned length   [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned failed   [CHAINS];
  logic        driven   [CHAINS][MAX_CYCLES];
  int unsigned longest;
  int unsigned flush;
  int unsigned cycles;
  int unsigned seed;
  bit          done;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    flush  = longest;
    cycles = flush + longest + TAIL;
    if (cycles > MAX_CYCLES) $fatal(1, "chains too long for the bench (%0d cycles)", cycles);
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
  end

  // Compare, then drive the next bit, on each falling edge
  int unsigned cycle = 0;

  initial scan_in = '0;

  always @(negedge clk) begin
    if (!done) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = driven[chain][cycle - length[chain]] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            failed[chain]++;
            if (failed[chain] <= 3) begin
              $display("SCAN %s chain %0d cycle %0d: scan_out %b, expected %b",
                       LEVEL, chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end

      // Zeros during the flush, then the pseudo-random pattern
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        bit_in = (cycle < flush) ? 1'b0 : 1'($urandom(seed + chain * 7919 + cycle * 104729));
        driven[chain][cycle] = bit_in;
        scan_in[chain] <= bit_in;
      end

      cycle++;
      if (cycle == cycles) done = 1'b1;
    end
  end

  // Results
  int unsigned bad_chains = 0;

  initial begin
    wait (done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %s chain %2d length %4d %s: %0d bits compared, %0d wrong",
               LEVEL, chain, length[chain], failed[chain] == 0 ? "pass" : "FAIL",
               compared[chain], failed[chain]);
      if (failed[chain] != 0 || compared[chain] < length[chain] + TAIL) bad_chains++;
    end
    if (bad_chains != 0) begin
      $error("scan shift failed on %0d of %0d chains of %s", bad_chains, CHAINS, LEVEL);
    end else begin
      $display("SCAN PASS %s: %0d chains, %0d cycles", LEVEL, CHAINS, cycles);
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Bank
// ----------------------------------------------------------------------------
module l4lb_scan_bank_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  l4lb_bank dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .age_start   (1'b0),
    .req_valid   (1'b0),
    .req_kind    (1'b0),
    .req_addr    ('0),
    .req_digest  ('0),
    .req_set     ('0),
    .ver_valid   (1'b0),
    .ver_discard (1'b0),
    .ver_version ('0),
    .age_busy    (),
    .req_ready   (),
    .rsp_hit     (),
    .rsp_inserted(),
    .rsp_pending (),
    .rsp_refused (),
    .rsp_valid   (),
    .rsp_version (),
    .stat_data   ()
  );

  l4lb_scan_check #(.CHAINS(4), .LEVEL("l4lb_bank")) check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule

// ----------------------------------------------------------------------------
// Pool
// ----------------------------------------------------------------------------
module l4lb_scan_pool_tb;

  logic       clk;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  l4lb_pool dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .age_done   (1'b0),
    .lkp_valid  (1'b0),
    .lkp_hash16 ('0),
    .lkp_index0 ('0),
    .lkp_index1 ('0),
    .lkp_index2 ('0),
    .lkp_kind   ('0),
    .lkp_vip    ('0),
    .rsp_hit    (1'b0),
    .rsp_pending(1'b0),
    .rsp_valid  (1'b0),
    .rsp_version('0),
    .cfg_arg_a  ('0),
    .cfg_arg_b  ('0),
    .cfg_data   ('0),
    .cfg_idle   (),
    .lkp_ready  (),
    .out_valid  (),
    .out_address(),
    .out_flags  (),
    .out_version(),
    .ver_discard(),
    .ver_valid  (),
    .ver_version()
  );

  l4lb_scan_check #(.CHAINS(5), .LEVEL("l4lb_pool")) check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule

// ----------------------------------------------------------------------------
// Top, with the partitions' own netlists
// ----------------------------------------------------------------------------
// The aging clock runs in step with the main clock during the shift, so one
// checker serves every chain.
module l4lb_scan_top_tb;

  logic        clk;
  logic        aging_clk;
  logic [28:0] scan_in;
  logic [28:0] scan_out;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;
  assign aging_clk = clk;

  l4lb_top dut (
    .clk        (clk),
    .aging_clk  (aging_clk),
    .rst_n      (1'b0),
    .aging_rst_n(1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .desc_valid (1'b0),
    .desc_data  ('0),
    .res_ready  (1'b0),
    .desc_ready (),
    .res_valid  (),
    .res_data   ()
  );

  l4lb_scan_check #(.CHAINS(29), .LEVEL("l4lb_top")) check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
