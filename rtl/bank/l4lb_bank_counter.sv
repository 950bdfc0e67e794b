// ============================================================================
// l4lb_bank_counter.sv : clock-gated wrapping status counter
// ============================================================================

module l4lb_bank_counter #(
  parameter int WIDTH      = 32,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  update,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      next_value
);

  logic             counter_clk;
  logic [WIDTH-1:0] value;

  assign next_value = update ? (value + WIDTH'(step)) : value;

  l4lb_clock_gate u_gate (
    .clk       (clk),
    .enable    (reset || update),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      value <= '0;
    end else begin
      value <= next_value;
    end
  end

endmodule
