// ============================================================================
// l4lb_bank_touch.sv : queue of idle-bit clears from hits
// ============================================================================

module l4lb_bank_touch
  import l4lb_pkg::*;
#(
  parameter int DEPTH      = 8,
  parameter int WAY_BITS   = $clog2(WAYS),
  parameter int COUNT_BITS = $clog2(DEPTH) + 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  lookup_valid,
  input  logic                  push,
  input  logic [7:0]            push_set,
  input  logic [WAY_BITS-1:0]   push_way,

  input  logic [7:0]            compare_set,
  output logic [WAYS-1:0]       compare_ways,

  input  logic                  consume,
  input  logic [7:0]            consume_set,
  output logic [WAYS-1:0]       consume_ways,

  output logic                  head_valid,
  output logic [7:0]            head_set,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0]                row_valid;
  logic [DEPTH-1:0][7:0]           row_set;
  logic [DEPTH-1:0][WAY_BITS-1:0]  row_way;

  // ==========================================================================
  // Free row and head
  // ==========================================================================

  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] head_select;

  always_comb begin
    logic below_free;
    logic below_head;
    below_free = 1'b0;
    below_head = 1'b0;
    head_set   = '0;
    for (int e = 0; e < DEPTH; e++) begin
      free_select[e] = !row_valid[e] && !below_free;
      below_free = below_free || !row_valid[e];
      head_select[e] = row_valid[e] && !below_head;
      below_head = below_head || row_valid[e];
      if (head_select[e]) begin
        head_set = head_set | row_set[e];
      end
    end
  end

  assign head_valid = |row_valid;

  always_comb begin
    count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count = count + COUNT_BITS'(row_valid[e]);
    end
  end

  // ==========================================================================
  // Ways with a touch queued, per set
  // ==========================================================================

  logic [DEPTH-1:0] compare_match;
  logic [DEPTH-1:0] consume_match;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      compare_match[e] = row_valid[e] && (row_set[e] == compare_set);
      consume_match[e] = row_valid[e] && (row_set[e] == consume_set);
    end
    for (int w = 0; w < WAYS; w++) begin
      compare_ways[w] = 1'b0;
      consume_ways[w] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        compare_ways[w] = compare_ways[w] || (compare_match[e] && (row_way[e] == WAY_BITS'(w)));
        consume_ways[w] = consume_ways[w] || (consume_match[e] && (row_way[e] == WAY_BITS'(w)));
      end
    end
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (free_select[e] && push) begin
          row_valid[e] <= 1'b1;
        end else if (consume && consume_match[e]) begin
          row_valid[e] <= 1'b0;
        end
      end
    end
  end

  logic [DEPTH-1:0] row_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_row

    l4lb_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (reset || (lookup_valid && free_select[e])),
      .scan_en   (scan_en),
      .gated_clk (row_clk[e])
    );

    logic [7:0]          set_field;
    logic [WAY_BITS-1:0] way_field;

    always_ff @(posedge row_clk[e]) begin
      if (reset) begin
        set_field <= '0;
        way_field <= '0;
      end else begin
        set_field <= push_set;
        way_field <= push_way;
      end
    end

    assign row_set[e] = set_field;
    assign row_way[e] = way_field;

  end

endmodule
