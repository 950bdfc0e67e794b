// ============================================================================
// l4lb_pool_filter.sv : transit filter macros and bit-set engine
// ============================================================================

module l4lb_pool_filter
  import l4lb_pkg::*;
#(
  parameter int DEPTH   = 8,
  parameter int LEVEL_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // Lookup read, stage 0
  input  logic               lookup_read,
  input  logic [INDEX_W-1:0] lookup_index0,
  input  logic [INDEX_W-1:0] lookup_index1,
  input  logic [INDEX_W-1:0] lookup_index2,

  // Lookup test, stage 1
  input  logic [5:0]         test_bit0,
  input  logic [5:0]         test_bit1,
  input  logic [5:0]         test_bit2,
  output logic               filter_set,

  // Bit set request, stage 3
  input  logic               enqueue,
  input  logic [INDEX_W-1:0] enqueue_index0,
  input  logic [INDEX_W-1:0] enqueue_index1,
  input  logic [INDEX_W-1:0] enqueue_index2,

  // Clear
  input  logic               clear_active,
  input  logic [7:0]         clear_row,

  output logic [LEVEL_W-1:0] queue_level_next,
  output logic               idle
);

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic [3*INDEX_W-1:0] head_data;
  logic [LEVEL_W-1:0]   queue_level;
  logic                 read_issue;

  l4lb_pool_filter_queue #(
    .DEPTH   (DEPTH),
    .WIDTH   (3 * INDEX_W),
    .LEVEL_W (LEVEL_W)
  ) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (enqueue),
    .push_data  ({enqueue_index2, enqueue_index1, enqueue_index0}),
    .pop        (read_issue),
    .head_data  (head_data),
    .level      (queue_level),
    .level_next (queue_level_next)
  );

  // --------------------------------------------------------------------------
  // Read-modify-write stages
  // --------------------------------------------------------------------------

  // A row is read at one edge, merged into the merge register at the next
  // and written at the one after. Writes take priority, so two reads pair
  // up and the engine reaches one bit set every two cycles.
  logic [7:0]  head_row   [3];
  logic [5:0]  head_bit   [3];
  logic        read_valid;
  logic [7:0]  read_row   [3];
  logic [5:0]  read_bit   [3];
  logic        merge_valid;
  logic [7:0]  merge_row  [3];
  logic [63:0] merge_data [3];
  logic [63:0] read_data  [3];

  for (genvar k = 0; k < 3; k++) begin : g_head
    assign head_row[k] = head_data[k*INDEX_W+6 +: 8];
    assign head_bit[k] = head_data[k*INDEX_W +: 6];
  end

  assign read_issue = (queue_level != '0) & ~merge_valid & ~clear_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid  <= 1'b0;
      merge_valid <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        read_row[k]  <= '0;
        read_bit[k]  <= '0;
        merge_row[k] <= '0;
      end
    end else begin
      read_valid  <= read_issue;
      merge_valid <= read_valid;
      for (int k = 0; k < 3; k++) begin
        if (read_issue) begin
          read_row[k] <= head_row[k];
          read_bit[k] <= head_bit[k];
        end
        if (read_valid) begin
          merge_row[k] <= read_row[k];
        end
      end
    end
  end

  // Merge register
  logic merge_enable;
  logic merge_clk;

  assign merge_enable = ~reset_n | read_valid;

  l4lb_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_enable),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  // The row in the merge register is written one edge after this read, so
  // its bits are forwarded when both address the same row. Bits are only
  // ever set, so forwarding a row that has already landed does no harm.
  always_ff @(posedge merge_clk) begin
    if (!reset_n) begin
      for (int k = 0; k < 3; k++) begin
        merge_data[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        merge_data[k] <= read_data[k]
                       | (64'd1 << read_bit[k])
                       | ((merge_valid && merge_row[k] == read_row[k]) ? merge_data[k] : 64'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Clear, bit sets and lookup reads belong to different update phases, so
  // at most one of them drives the macros in any cycle.
  logic [7:0] lookup_row [3];

  assign lookup_row[0] = lookup_index0[13:6];
  assign lookup_row[1] = lookup_index1[13:6];
  assign lookup_row[2] = lookup_index2[13:6];

  for (genvar k = 0; k < 3; k++) begin : g_macro
    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [63:0] macro_write_data;

    assign macro_enable     = clear_active | merge_valid | read_issue | lookup_read;
    assign macro_write      = clear_active | merge_valid;
    assign macro_address    = clear_active ? clear_row
                            : merge_valid  ? merge_row[k]
                            : read_issue   ? head_row[k]
                            :                lookup_row[k];
    assign macro_write_data = clear_active ? 64'd0 : merge_data[k];

    l4lb_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (read_data[k])
    );
  end

  // --------------------------------------------------------------------------
  // Lookup test
  // --------------------------------------------------------------------------

  logic lookup_read_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_read_q <= 1'b0;
    end else begin
      lookup_read_q <= lookup_read & ~clear_active & ~merge_valid & ~read_issue;
    end
  end

  assign filter_set = lookup_read_q
                    & read_data[0][test_bit0]
                    & read_data[1][test_bit1]
                    & read_data[2][test_bit2];

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~enqueue & ~read_issue & ~read_valid & (queue_level == '0);
    end
  end

endmodule
