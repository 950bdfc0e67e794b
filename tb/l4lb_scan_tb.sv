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
//
// The clock is held low while scan_en changes and rises scan_en_margin_ns
// later, one shift period unless the plusarg says otherwise, as a tester
// does between load and capture.
module l4lb_scan_check #(
  parameter int    CHAINS = 1,
  parameter string LEVEL  = "level"
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              finished,
  input  logic              scan_en_passed
);

  localparam int  MAX_CYCLES = 4096;
  localparam int  TAIL       = 64;
  localparam int  IDLE       = 2;
  localparam real PERIOD     = 10.0;

  int unsigned length   [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned failed   [CHAINS];
  logic        driven   [CHAINS][MAX_CYCLES];
  int unsigned longest;
  int unsigned flush;
  int unsigned cycles;
  int unsigned seed;
  real         margin;
  bit          done;
  bit          stopped;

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
    if (!$value$plusargs("scan_en_margin_ns=%f", margin)) margin = PERIOD;
    if (margin <= 0.0) $fatal(1, "scan_en margin of %0.3f ns is not positive", margin);
  end

  // Clock and scan_en
  task automatic clock_pulse();
    clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    #(PERIOD / 2);
  endtask

  initial begin
    clk     = 1'b0;
    scan_en = 1'b0;
    #(PERIOD / 2);
    repeat (IDLE) clock_pulse();

    scan_en = 1'b1;
    #(margin);
    while (!done) clock_pulse();

    scan_en = 1'b0;
    #(margin);
    repeat (IDLE) clock_pulse();
    stopped = 1'b1;
  end

  // Compare, then drive the next bit, on each falling edge of the shift
  int unsigned cycle = 0;

  initial scan_in = '0;

  always @(negedge clk) begin
    if (scan_en === 1'b1 && !done) begin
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
    finished = 1'b0;
    wait (stopped);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %s chain %2d length %4d %s: %0d bits compared, %0d wrong",
               LEVEL, chain, length[chain], failed[chain] == 0 ? "pass" : "FAIL",
               compared[chain], failed[chain]);
      if (failed[chain] != 0 || compared[chain] < length[chain] + TAIL) bad_chains++;
    end

    finished = 1'b1;
    wait (!$isunknown(scan_en_passed));
    if (bad_chains != 0) begin
      $error("scan shift failed on %0d of %0d chains of %s", bad_chains, CHAINS, LEVEL);
    end else if (scan_en_passed) begin
      $display("SCAN PASS %s: %0d chains, %0d cycles", LEVEL, CHAINS, cycles);
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// scan_en timing
// ----------------------------------------------------------------------------
// The layout times scan_en with a multicycle of two functional periods, so
// each change must come at least 2.0 ns before the next rising clk edge.
// A run in which no change was checked fails.
module l4lb_scan_en_check #(
  parameter string LEVEL      = "level",
  parameter real   MIN_MARGIN = 2.0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic finish,
  output logic passed
);

  int unsigned checked    = 0;
  int unsigned violations = 0;
  real         smallest   = 0.0;
  real         changed_at = 0.0;
  real         rose_at    = -1.0;
  bit          waiting    = 1'b0;
  logic        previous;

  initial passed = 1'bx;

  task automatic check_margin(real margin);
    if (checked == 0 || margin < smallest) smallest = margin;
    checked++;
    if (margin < MIN_MARGIN) begin
      violations++;
      $error("scan_en changed %0.3f ns before a rising clk edge; the layout times it with a multicycle of 2 functional periods (%0.1f ns)",
             margin, MIN_MARGIN);
    end
  endtask

  // A change from an unknown value is the bench setting its start value.
  // A change in the same time step as a rising edge counts as no margin,
  // whichever of the two is seen first.
  always @(scan_en) begin
    if (!$isunknown(previous)) begin
      if (rose_at == $realtime) begin
        check_margin(0.0);
      end else begin
        changed_at = $realtime;
        waiting    = 1'b1;
      end
    end
    previous = scan_en;
  end

  always @(posedge clk) begin
    rose_at = $realtime;
    if (waiting) begin
      check_margin($realtime - changed_at);
      waiting = 1'b0;
    end
    if ($isunknown(scan_en)) $error("scan_en unknown at a rising clk edge at %0.3f ns", $realtime);
  end

  // Summary
  always @(posedge finish) begin
    string shown;
    shown = "none";
    if (checked != 0) shown = $sformatf("%0.3f ns", smallest);
    if (waiting) $error("scan_en changed at %0.3f ns and no rising clk edge followed", changed_at);
    if (checked == 0) $error("no change of scan_en was checked on %s", LEVEL);
    $display("SCAN %s scan_en: %0d changes checked, smallest margin %s before a rising clk edge, limit %0.1f ns",
             LEVEL, checked, shown, MIN_MARGIN);
    passed = checked != 0 && violations == 0 && !waiting;
  end

endmodule

// ----------------------------------------------------------------------------
// Bank
// ----------------------------------------------------------------------------
module l4lb_scan_bank_tb;

  logic       clk;
  logic       scan_en;
  logic       finished;
  logic       scan_en_passed;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  l4lb_bank dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .scan_en     (scan_en),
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
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .finished      (finished),
    .scan_en_passed(scan_en_passed)
  );

  l4lb_scan_en_check #(.LEVEL("l4lb_bank")) check_scan_en (
    .clk    (clk),
    .scan_en(scan_en),
    .finish (finished),
    .passed (scan_en_passed)
  );

endmodule

// ----------------------------------------------------------------------------
// Pool
// ----------------------------------------------------------------------------
module l4lb_scan_pool_tb;

  logic       clk;
  logic       scan_en;
  logic       finished;
  logic       scan_en_passed;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  l4lb_pool dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .scan_en    (scan_en),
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
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .finished      (finished),
    .scan_en_passed(scan_en_passed)
  );

  l4lb_scan_en_check #(.LEVEL("l4lb_pool")) check_scan_en (
    .clk    (clk),
    .scan_en(scan_en),
    .finish (finished),
    .passed (scan_en_passed)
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
  logic        scan_en;
  logic        finished;
  logic        scan_en_passed;
  logic [28:0] scan_in;
  logic [28:0] scan_out;

  assign aging_clk = clk;

  l4lb_top dut (
    .clk        (clk),
    .aging_clk  (aging_clk),
    .rst_n      (1'b0),
    .aging_rst_n(1'b0),
    .scan_en    (scan_en),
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
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .finished      (finished),
    .scan_en_passed(scan_en_passed)
  );

  l4lb_scan_en_check #(.LEVEL("l4lb_top")) check_scan_en (
    .clk    (clk),
    .scan_en(scan_en),
    .finish (finished),
    .passed (scan_en_passed)
  );

endmodule
