// ============================================================================
// l4lb_bank_pending.sv : eight-entry pending-insert buffer
// ============================================================================

module l4lb_bank_pending
  import l4lb_pkg::*;
#(
  parameter int WAY_BITS = $clog2(WAYS),
  parameter int ROW_BITS = $clog2(PENDING)
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              lookup_valid,
  input  logic                              allocate,
  input  logic [7:0]                        allocate_set,
  input  logic [DIGEST_W-1:0]               allocate_digest,
  input  logic [WAY_BITS-1:0]               allocate_way,
  output logic                              free_row_valid,
  output logic [ROW_BITS-1:0]               free_row,

  input  logic                              version_write,
  input  logic [ROW_BITS-1:0]               version_row,
  input  logic                              version_discard,
  input  logic [VERSION_W-1:0]              version_value,

  input  logic [PENDING-1:0]                retire,

  output logic [PENDING-1:0]                entry_valid,
  output logic [PENDING-1:0]                entry_version_valid,
  output logic [PENDING-1:0][7:0]           entry_set,
  output logic [PENDING-1:0][DIGEST_W-1:0]  entry_digest,
  output logic [PENDING-1:0][WAY_BITS-1:0]  entry_way,
  output logic [PENDING-1:0][VERSION_W-1:0] entry_version,
  output logic [ROW_BITS:0]                 entry_count
);

  // ==========================================================================
  // Free row
  // ==========================================================================

  logic [PENDING-1:0] free_select;

  always_comb begin
    logic below;
    below    = 1'b0;
    free_row = '0;
    for (int e = 0; e < PENDING; e++) begin
      free_select[e] = !entry_valid[e] && !below;
      below = below || !entry_valid[e];
      if (free_select[e]) begin
        free_row = free_row | ROW_BITS'(e);
      end
    end
  end

  assign free_row_valid = |free_select;

  always_comb begin
    entry_count = '0;
    for (int e = 0; e < PENDING; e++) begin
      entry_count = entry_count + (ROW_BITS+1)'(entry_valid[e]);
    end
  end

  // ==========================================================================
  // Row valid and version-valid bits
  // ==========================================================================

  // Only the valid bit takes the compare result. The row fields below load
  // whenever a lookup is in the compare stage, so their gates never wait for it.
  logic [PENDING-1:0] allocate_open;
  logic [PENDING-1:0] version_open;

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      allocate_open[e] = lookup_valid && free_select[e];
      version_open[e]  = version_write && (version_row == ROW_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < PENDING; e++) begin
        if (free_select[e] && allocate) begin
          entry_valid[e] <= 1'b1;
        end else if (version_open[e]) begin
          entry_valid[e] <= entry_valid[e] && !version_discard;
        end else if (retire[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // The next free row loses its version on every lookup, miss or not, so that
  // only the valid bit waits for the compare result.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_version_valid <= '0;
    end else begin
      for (int e = 0; e < PENDING; e++) begin
        if (allocate_open[e]) begin
          entry_version_valid[e] <= 1'b0;
        end else if (version_open[e]) begin
          entry_version_valid[e] <= !version_discard;
        end else if (retire[e]) begin
          entry_version_valid[e] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Row fields
  // ==========================================================================

  logic [PENDING-1:0] row_clk;

  for (genvar e = 0; e < PENDING; e++) begin : g_row

    l4lb_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (reset || allocate_open[e] || version_open[e]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[e])
    );

    logic [7:0]           row_set;
    logic [DIGEST_W-1:0]  row_digest;
    logic [WAY_BITS-1:0]  row_way;
    logic [VERSION_W-1:0] row_version;

    always_ff @(posedge row_clk[e]) begin
      if (reset) begin
        row_set     <= '0;
        row_digest  <= '0;
        row_way     <= '0;
        row_version <= '0;
      end else begin
        if (allocate_open[e]) begin
          row_set    <= allocate_set;
          row_digest <= allocate_digest;
          row_way    <= allocate_way;
        end
        if (version_open[e]) begin
          row_version <= version_value;
        end
      end
    end

    assign entry_set[e]     = row_set;
    assign entry_digest[e]  = row_digest;
    assign entry_way[e]     = row_way;
    assign entry_version[e] = row_version;

  end

endmodule
