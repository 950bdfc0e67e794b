// ============================================================================
// l4lb_bank_status.sv : bank status counters and read port
// ============================================================================

module l4lb_bank_status
  import l4lb_pkg::*;
#(
  parameter int WAY_BITS = $clog2(WAYS),
  parameter int ROW_BITS = $clog2(PENDING)
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                lookup_hit,
  input  logic                lookup_miss,
  input  logic                lookup_touch,
  input  logic                insert_update,
  input  logic                aged_update,
  input  logic [WAY_BITS:0]   aged_count,
  input  logic                sweep_active,
  input  logic                sweep_done,
  input  logic [ROW_BITS:0]   pending_count,
  input  logic [3:0]          touch_count,

  input  logic [2:0]          read_address,
  output logic [31:0]         read_data
);

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Reads return each counter's next value, so that a status read counts every
  // lookup that compared ahead of it, including the one whose flags are still
  // in the response registers.
  logic [31:0] hits_next;
  logic [31:0] misses_next;
  logic [31:0] inserts_next;
  logic [31:0] touches_next;
  logic [31:0] aged_next;
  logic [15:0] sweeps_next;

  l4lb_bank_counter #(.WIDTH(32), .STEP_WIDTH(1)) u_hits (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .update     (lookup_hit),
    .step       (1'b1),
    .next_value (hits_next)
  );

  l4lb_bank_counter #(.WIDTH(32), .STEP_WIDTH(1)) u_misses (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .update     (lookup_miss),
    .step       (1'b1),
    .next_value (misses_next)
  );

  l4lb_bank_counter #(.WIDTH(32), .STEP_WIDTH(1)) u_inserts (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .update     (insert_update),
    .step       (1'b1),
    .next_value (inserts_next)
  );

  l4lb_bank_counter #(.WIDTH(32), .STEP_WIDTH(1)) u_touches (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .update     (lookup_touch),
    .step       (1'b1),
    .next_value (touches_next)
  );

  l4lb_bank_counter #(.WIDTH(32), .STEP_WIDTH(WAY_BITS+1)) u_aged (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .update     (aged_update),
    .step       (aged_count),
    .next_value (aged_next)
  );

  l4lb_bank_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_sweeps (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .update     (sweep_done),
    .step       (1'b1),
    .next_value (sweeps_next)
  );

  // ==========================================================================
  // Read port
  // ==========================================================================

  // Address 7 is kept free for a later register
  always_comb begin
    case (read_address)
      3'd0:    read_data = hits_next;
      3'd1:    read_data = misses_next;
      3'd2:    read_data = inserts_next;
      3'd3:    read_data = touches_next;
      3'd4:    read_data = aged_next;
      3'd5:    read_data = {sweep_active, 15'd0, sweeps_next};
      3'd6:    read_data = {20'd0, touch_count, 4'd0, 4'(pending_count)};
      default: read_data = '0;
    endcase
  end

endmodule
