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
  // Macro of a flow
  // --------------------------------------------------------------------------

  function automatic logic [1:0] macro_of(input logic [INDEX_W-1:0] index1,
                                          input logic [INDEX_W-1:0] index2);
    logic [7:0] mixed;
    mixed = index1[13:6] ^ index2[13:6];
    return 2'(mixed % 8'd3);
  endfunction

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  // An entry holds the macro, the row and the three bits of one flow
  localparam int ENTRY_W = 2 + 8 + 3 * 6;

  logic [ENTRY_W-1:0] head_data;
  logic [LEVEL_W-1:0] queue_level;
  logic [1:0]         head_macro;
  logic [7:0]         head_row;
  logic [17:0]        head_bits;
  logic [2:0]         read_issue;
  logic               pop;

  l4lb_pool_filter_queue #(
    .DEPTH   (DEPTH),
    .WIDTH   (ENTRY_W),
    .LEVEL_W (LEVEL_W)
  ) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (enqueue),
    .push_data  ({macro_of(enqueue_index1, enqueue_index2), enqueue_index0[13:6],
                  enqueue_index2[5:0], enqueue_index1[5:0], enqueue_index0[5:0]}),
    .pop        (pop),
    .head_data  (head_data),
    .level      (queue_level),
    .level_next (queue_level_next)
  );

  assign {head_macro, head_row, head_bits} = head_data;
  assign pop = |read_issue;

  // --------------------------------------------------------------------------
  // Read-modify-write engines, one for each macro
  // --------------------------------------------------------------------------

  // An engine reads a row at one edge, merges the bits into its merge
  // register at the next and writes the row at the one after. Writes take
  // priority, so two reads pair up and an engine sets one flow's bits every
  // two cycles. The queue is served in order, each write by the engine of
  // its macro.
  logic [2:0]       read_valid;
  logic [2:0]       merge_valid;
  logic [2:0][7:0]  merge_row;
  logic [2:0][63:0] merge_data;
  logic [2:0][63:0] read_data;

  for (genvar k = 0; k < 3; k++) begin : g_engine
    logic        engine_read_valid;
    logic [7:0]  engine_read_row;
    logic [17:0] engine_read_bits;
    logic        engine_merge_valid;
    logic [7:0]  engine_merge_row;
    logic [63:0] engine_merge_data;
    logic [63:0] bit_mask;
    logic        merge_enable;
    logic        merge_clk;

    assign read_issue[k] = (queue_level != '0) & (head_macro == 2'(k)) & ~engine_merge_valid & ~clear_active;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        engine_read_valid  <= 1'b0;
        engine_merge_valid <= 1'b0;
        engine_read_row    <= '0;
        engine_read_bits   <= '0;
        engine_merge_row   <= '0;
      end else begin
        engine_read_valid  <= read_issue[k];
        engine_merge_valid <= engine_read_valid;
        if (read_issue[k]) begin
          engine_read_row  <= head_row;
          engine_read_bits <= head_bits;
        end
        if (engine_read_valid) begin
          engine_merge_row <= engine_read_row;
        end
      end
    end

    assign bit_mask = (64'd1 << engine_read_bits[5:0])
                    | (64'd1 << engine_read_bits[11:6])
                    | (64'd1 << engine_read_bits[17:12]);

    assign merge_enable = ~reset_n | engine_read_valid;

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
        engine_merge_data <= '0;
      end else begin
        engine_merge_data <= read_data[k]
                           | bit_mask
                           | ((engine_merge_valid && engine_merge_row == engine_read_row) ? engine_merge_data : 64'd0);
      end
    end

    assign read_valid[k]  = engine_read_valid;
    assign merge_valid[k] = engine_merge_valid;
    assign merge_row[k]   = engine_merge_row;
    assign merge_data[k]  = engine_merge_data;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Clear, bit sets and lookup reads belong to different update phases, so
  // at most one of them drives a macro in any cycle. A lookup reads its row
  // in all three macros.
  logic [7:0] lookup_row;

  assign lookup_row = lookup_index0[13:6];

  for (genvar k = 0; k < 3; k++) begin : g_macro
    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [63:0] macro_write_data;

    assign macro_enable     = clear_active | merge_valid[k] | read_issue[k] | lookup_read;
    assign macro_write      = clear_active | merge_valid[k];
    assign macro_address    = clear_active   ? clear_row
                            : merge_valid[k] ? merge_row[k]
                            : read_issue[k]  ? head_row
                            :                  lookup_row;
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

  logic        lookup_read_q;
  logic [1:0]  lookup_macro_q;
  logic        engines_busy;
  logic [63:0] lookup_word;

  assign engines_busy = (|merge_valid) | pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_read_q  <= 1'b0;
      lookup_macro_q <= '0;
    end else begin
      lookup_read_q  <= lookup_read & ~clear_active & ~engines_busy;
      lookup_macro_q <= macro_of(lookup_index1, lookup_index2);
    end
  end

  assign lookup_word = (lookup_macro_q == 2'd0) ? read_data[0]
                     : (lookup_macro_q == 2'd1) ? read_data[1]
                     :                            read_data[2];

  assign filter_set = lookup_read_q
                    & lookup_word[test_bit0]
                    & lookup_word[test_bit1]
                    & lookup_word[test_bit2];

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~enqueue & ~pop & ~(|read_valid) & (queue_level == '0);
    end
  end

endmodule
