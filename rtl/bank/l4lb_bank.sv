// ============================================================================
// l4lb_bank.sv : connection bank partition
// ============================================================================

module l4lb_bank
  import l4lb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out,

  input  logic                   req_valid,
  input  logic                   req_kind,
  input  logic [7:0]             req_set,
  input  logic [DIGEST_W-1:0]    req_digest,
  input  logic [2:0]             req_addr,
  output logic                   req_ready,

  output logic                   rsp_valid,
  output logic                   rsp_hit,
  output logic [VERSION_W-1:0]   rsp_version,
  output logic                   rsp_pending,
  output logic                   rsp_inserted,
  output logic                   rsp_refused,
  output logic [31:0]            stat_data,

  input  logic                   ver_valid,
  input  logic [VERSION_W-1:0]   ver_version,
  input  logic                   ver_discard,

  input  logic                   age_start,
  output logic                   age_busy
);

  localparam int WAY_BITS    = $clog2(WAYS);
  localparam int ROW_BITS    = $clog2(PENDING);
  localparam int TOUCH_DEPTH = 8;
  localparam int TOUCH_BITS  = $clog2(TOUCH_DEPTH) + 1;

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // ==========================================================================
  // Request register (edge D)
  // ==========================================================================

  logic                request_valid;
  logic                request_kind;
  logic [7:0]          request_set;
  logic [DIGEST_W-1:0] request_digest;
  logic [2:0]          request_addr;
  logic                lookup_owns;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid  <= 1'b0;
      request_kind   <= 1'b0;
      request_set    <= '0;
      request_digest <= '0;
      request_addr   <= '0;
    end else begin
      request_valid  <= req_valid;
      request_kind   <= req_kind;
      request_set    <= req_set;
      request_digest <= req_digest;
      request_addr   <= req_addr;
    end
  end

  assign lookup_owns = request_valid && !request_kind;

  // ==========================================================================
  // Compare-stage register (edge D+1)
  // ==========================================================================

  logic                compare_valid;
  logic                compare_kind;
  logic [7:0]          compare_set;
  logic [DIGEST_W-1:0] compare_digest;
  logic [2:0]          compare_addr;
  logic                compare_lookup;
  logic                compare_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid  <= 1'b0;
      compare_kind   <= 1'b0;
      compare_set    <= '0;
      compare_digest <= '0;
      compare_addr   <= '0;
    end else begin
      compare_valid  <= request_valid;
      compare_kind   <= request_kind;
      compare_set    <= request_set;
      compare_digest <= request_digest;
      compare_addr   <= request_addr;
    end
  end

  assign compare_lookup = compare_valid && !compare_kind;
  assign compare_status = compare_valid && compare_kind;

  // ==========================================================================
  // Way macros
  // ==========================================================================

  logic                  macro_enable;
  logic                  macro_write;
  logic [7:0]            macro_address;
  logic [WAYS*32-1:0]    macro_write_data;
  logic [WAYS*32-1:0]    macro_read_data;
  logic                  engine_enable;
  logic                  engine_write;
  logic [7:0]            engine_address;

  // A lookup in the request register owns the macro edge, and the engine
  // asks only for edges that no lookup owns.
  assign macro_enable  = lookup_owns || engine_enable;
  assign macro_write   = !lookup_owns && engine_write;
  assign macro_address = lookup_owns ? request_set : engine_address;

  l4lb_sram_256x128 u_way_macro0 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data[127:0]),
    .read_data  (macro_read_data[127:0])
  );

  l4lb_sram_256x128 u_way_macro1 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data[255:128]),
    .read_data  (macro_read_data[255:128])
  );

  l4lb_sram_256x128 u_way_macro2 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data[383:256]),
    .read_data  (macro_read_data[383:256])
  );

  l4lb_sram_256x128 u_way_macro3 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data[511:384]),
    .read_data  (macro_read_data[511:384])
  );

  // ==========================================================================
  // Compare and allocate (cycle ending at D+2)
  // ==========================================================================

  logic [PENDING-1:0]                entry_valid;
  logic [PENDING-1:0]                entry_version_valid;
  logic [PENDING-1:0][7:0]           entry_set;
  logic [PENDING-1:0][DIGEST_W-1:0]  entry_digest;
  logic [PENDING-1:0][WAY_BITS-1:0]  entry_way;
  logic [PENDING-1:0][VERSION_W-1:0] entry_version;
  logic [ROW_BITS:0]                 entry_count;
  logic                              free_row_valid;
  logic [ROW_BITS-1:0]               free_row;

  // Per-way state of the compared set, kept for the eviction policy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0]                   way_valid;
  logic [WAYS-1:0]                   way_idle;
  logic [WAYS-1:0]                   way_claimed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WAYS-1:0]                   way_touch_busy;
  logic [WAYS-1:0]                   way_hit;

  logic                              table_hit;
  logic [WAY_BITS-1:0]               table_way;
  logic [VERSION_W-1:0]              table_version;
  logic                              table_idle;
  logic                              pending_hit;
  logic                              pending_version_valid;
  logic [VERSION_W-1:0]              pending_version;
  logic                              way_free;
  logic [WAY_BITS-1:0]               free_way;

  l4lb_bank_compare u_compare (
    .read_data             (macro_read_data),
    .lookup_set            (compare_set),
    .lookup_digest         (compare_digest),
    .entry_valid           (entry_valid),
    .entry_version_valid   (entry_version_valid),
    .entry_set             (entry_set),
    .entry_digest          (entry_digest),
    .entry_way             (entry_way),
    .entry_version         (entry_version),
    .way_touch_busy        (way_touch_busy),
    .way_valid             (way_valid),
    .way_idle              (way_idle),
    .way_claimed           (way_claimed),
    .way_hit               (way_hit),
    .table_hit             (table_hit),
    .table_way             (table_way),
    .table_version         (table_version),
    .table_idle            (table_idle),
    .pending_hit           (pending_hit),
    .pending_version_valid (pending_version_valid),
    .pending_version       (pending_version),
    .way_free              (way_free),
    .free_way              (free_way)
  );

  logic lookup_hit;
  logic lookup_miss;
  logic allocate;
  logic refuse;
  logic touch;

  assign lookup_hit  = table_hit || pending_hit;
  assign lookup_miss = compare_lookup && !lookup_hit;
  assign allocate    = lookup_miss && way_free && free_row_valid;
  assign refuse      = lookup_miss && !(way_free && free_row_valid);
  assign touch       = compare_lookup && table_hit && table_idle;

  // ==========================================================================
  // Response registers (edge D+2)
  // ==========================================================================

  logic                  touch_counted;
  logic [31:0]           status_data;
  logic [VERSION_W-1:0]  known_version;

  // Both selections are zero without a hit, and a pending entry that is still
  // visible after its write-back holds the same version as its way, so an OR
  // replaces the priority on the table hit.
  assign known_version = table_version | (pending_version_valid ? pending_version : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid     <= 1'b0;
      rsp_hit       <= 1'b0;
      rsp_version   <= '0;
      rsp_pending   <= 1'b0;
      rsp_inserted  <= 1'b0;
      rsp_refused   <= 1'b0;
      stat_data     <= '0;
      touch_counted <= 1'b0;
    end else begin
      rsp_valid     <= compare_valid;
      rsp_hit       <= compare_lookup && lookup_hit;
      rsp_pending   <= compare_lookup && !table_hit && pending_hit && !pending_version_valid;
      rsp_inserted  <= allocate;
      rsp_refused   <= refuse;
      touch_counted <= touch;
      rsp_version   <= compare_lookup ? known_version : '0;
      stat_data <= compare_status ? status_data : '0;
    end
  end

  // ==========================================================================
  // Miss version (edges D+3 and D+4)
  // ==========================================================================

  logic                  version_valid;
  logic [VERSION_W-1:0]  version_value;
  logic                  version_discard;
  logic                  allocate_d3;
  logic [ROW_BITS-1:0]   allocate_row_d3;
  logic                  allocate_d4;
  logic [ROW_BITS-1:0]   allocate_row_d4;

  always_ff @(posedge clk) begin
    if (reset) begin
      version_valid   <= 1'b0;
      version_value   <= '0;
      version_discard <= 1'b0;
      allocate_d3     <= 1'b0;
      allocate_row_d3 <= '0;
      allocate_d4     <= 1'b0;
      allocate_row_d4 <= '0;
    end else begin
      version_valid   <= ver_valid;
      version_value   <= ver_version;
      version_discard <= ver_discard;
      allocate_d3     <= allocate;
      allocate_row_d3 <= free_row;
      allocate_d4     <= allocate_d3;
      allocate_row_d4 <= allocate_row_d3;
    end
  end

  // ==========================================================================
  // Pending-insert buffer
  // ==========================================================================

  logic [PENDING-1:0] retire;

  // An entry without a miss version is dropped rather than written back with
  // an unknown one.
  l4lb_bank_pending u_pending (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_valid        (compare_lookup),
    .allocate            (allocate),
    .allocate_set        (compare_set),
    .allocate_digest     (compare_digest),
    .allocate_way        (free_way),
    .free_row_valid      (free_row_valid),
    .free_row            (free_row),
    .version_write       (allocate_d4),
    .version_row         (allocate_row_d4),
    .version_discard     (version_discard || !version_valid),
    .version_value       (version_value),
    .retire              (retire),
    .entry_valid         (entry_valid),
    .entry_version_valid (entry_version_valid),
    .entry_set           (entry_set),
    .entry_digest        (entry_digest),
    .entry_way           (entry_way),
    .entry_version       (entry_version),
    .entry_count         (entry_count)
  );

  // ==========================================================================
  // Touch queue
  // ==========================================================================

  logic                  touch_valid;
  logic [7:0]            touch_set;
  logic [WAYS-1:0]       touch_ways;
  logic                  touch_consume;
  logic [7:0]            operation_set;
  logic [TOUCH_BITS-1:0] touch_count;

  l4lb_bank_touch #(
    .DEPTH (TOUCH_DEPTH)
  ) u_touch (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lookup_valid (compare_lookup),
    .push         (touch),
    .push_set     (compare_set),
    .push_way     (table_way),
    .compare_set  (compare_set),
    .compare_ways (way_touch_busy),
    .consume      (touch_consume),
    .consume_set  (operation_set),
    .consume_ways (touch_ways),
    .head_valid   (touch_valid),
    .head_set     (touch_set),
    .count        (touch_count)
  );

  // ==========================================================================
  // Maintenance engine
  // ==========================================================================

  logic                  clear_active;
  logic                  force_low;
  logic                  sweep_done;
  logic                  insert_update;
  logic                  aged_update;
  logic [WAY_BITS:0]     aged_count;

  l4lb_bank_maintenance u_maintenance (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_owns         (lookup_owns),
    .compare_lookup      (compare_lookup),
    .compare_set         (compare_set),
    .compare_way_hit     (way_hit),
    .read_data           (macro_read_data),
    .entry_valid         (entry_valid),
    .entry_version_valid (entry_version_valid),
    .entry_set           (entry_set),
    .entry_digest        (entry_digest),
    .entry_way           (entry_way),
    .entry_version       (entry_version),
    .retire              (retire),
    .touch_valid         (touch_valid),
    .touch_set           (touch_set),
    .touch_ways          (touch_ways),
    .touch_consume       (touch_consume),
    .operation_set       (operation_set),
    .age_start           (age_start),
    .age_busy            (age_busy),
    .sweep_done          (sweep_done),
    .macro_enable        (engine_enable),
    .macro_write         (engine_write),
    .macro_address       (engine_address),
    .macro_write_data    (macro_write_data),
    .clear_active        (clear_active),
    .force_low           (force_low),
    .insert_update       (insert_update),
    .aged_update         (aged_update),
    .aged_count          (aged_count)
  );

  // ==========================================================================
  // Status registers
  // ==========================================================================

  l4lb_bank_status u_status (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .lookup_hit    (rsp_hit),
    .lookup_miss   (rsp_inserted || rsp_refused),
    .lookup_touch  (touch_counted),
    .insert_update (insert_update),
    .aged_update   (aged_update),
    .aged_count    (aged_count),
    .sweep_active  (age_busy),
    .sweep_done    (sweep_done),
    .pending_count (entry_count),
    .touch_count   (touch_count),
    .read_address  (compare_addr),
    .read_data     (status_data)
  );

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Every lookup in the request or compare stage may still allocate a pending
  // entry and post a touch, and so may the one accepted while this flop loads.
  logic [4:0] lookups_in_flight;
  logic [4:0] pending_demand;
  logic [4:0] touch_demand;

  assign lookups_in_flight = 5'(lookup_owns) + 5'(compare_lookup);
  assign pending_demand    = 5'(entry_count) + lookups_in_flight + 5'd1;
  assign touch_demand      = 5'(touch_count) + lookups_in_flight + 5'd1;

  // The reset input clears ready one edge before the reset register acts
  always_ff @(posedge clk) begin
    if (reset || !rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !clear_active
                && !force_low
                && (pending_demand < 5'(PENDING))
                && (touch_demand < 5'(TOUCH_DEPTH));
    end
  end

endmodule
