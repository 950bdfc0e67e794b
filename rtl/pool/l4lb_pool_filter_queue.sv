// ============================================================================
// l4lb_pool_filter_queue.sv : queue of pending filter bit sets
// ============================================================================

module l4lb_pool_filter_queue #(
  parameter int DEPTH   = 8,
  parameter int WIDTH   = 42,
  parameter int LEVEL_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic [LEVEL_W-1:0] level,
  output logic [LEVEL_W-1:0] level_next
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]     rows [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // Pointers and level
  assign level_next = level + LEVEL_W'(push) - LEVEL_W'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      level <= level_next;
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Rows, one clock gate each
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic [WIDTH-1:0] row_data;
    logic             row_enable;
    logic             row_clk;

    assign row_enable = ~reset_n | (push & (write_pointer == POINTER_W'(row)));

    l4lb_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!reset_n) begin
        row_data <= '0;
      end else begin
        row_data <= push_data;
      end
    end

    assign rows[row] = row_data;
  end

  assign head_data = rows[read_pointer];

endmodule
