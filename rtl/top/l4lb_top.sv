// ============================================================================
// l4lb_top.sv : connection engine top level
// ============================================================================

module l4lb_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aging_clk,
  input  logic         aging_rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [383:0] desc_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [159:0] res_data,
  input  logic         scan_en,
  input  logic [l4lb_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [l4lb_pkg::SCAN_CHAINS-1:0] scan_out
);

  import l4lb_pkg::*;

  // Scan chains: banks from bit 0, then the pool, then the top's own
  localparam int POOL_SCAN = 4 * BANK_CHAINS;
  localparam int TOP_SCAN  = POOL_SCAN + POOL_CHAINS;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic         core_rst_n;
  logic         aging_rst_sync_n;
  logic         aging_rst_core_n;

  // Front end
  logic         accept_enable;
  logic         packet_valid;
  logic [322:0] packet;
  logic         packet_take;
  logic         hash_stage1_load;
  logic         hash_stage2_load;
  logic [131:0] tuple_low;
  logic [31:0]  crc_a;
  logic [31:0]  crc_b;

  // Bank requests
  logic [3:0]   req_valid;
  logic         req_kind;
  logic [7:0]   req_set;
  logic [23:0]  req_digest;
  logic [2:0]   req_addr;
  logic [3:0]   req_ready;

  // Bank responses
  logic [3:0]       bank_rsp_valid;
  logic [3:0]       bank_rsp_hit;
  logic [3:0][5:0]  bank_rsp_version;
  logic [3:0]       bank_rsp_pending;
  logic [3:0]       bank_rsp_inserted;
  logic [3:0]       bank_rsp_refused;
  logic [3:0][31:0] bank_stat_data;
  logic [3:0]       bank_ver_valid;
  logic [3:0]       age_busy;

  // Pool
  logic         lkp_valid;
  logic [3:0]   lkp_kind;
  logic [6:0]   lkp_vip;
  logic [13:0]  lkp_index0;
  logic [13:0]  lkp_index1;
  logic [13:0]  lkp_index2;
  logic [15:0]  lkp_hash16;
  logic         lkp_ready;
  logic [31:0]  cfg_arg_a;
  logic [31:0]  cfg_arg_b;
  logic [127:0] cfg_data;
  logic         cfg_idle;
  logic         pool_rsp_valid;
  logic         pool_rsp_hit;
  logic [5:0]   pool_rsp_version;
  logic         pool_rsp_pending;
  logic         pool_ver_valid;
  logic [5:0]   pool_ver_version;
  logic         pool_ver_discard;
  logic         pool_out_valid;
  logic [127:0] pool_out_address;
  logic [5:0]   pool_out_version;
  logic [9:0]   pool_out_flags;

  // Slot context
  logic         slot_lookup;
  logic         slot_status;
  logic [15:0]  slot_tag;
  logic [3:0]   slot_bank;
  logic         pipe_empty;
  logic [3:0]   lookup_select;
  logic [3:0]   status_select;
  logic         rsp_hit;
  logic         rsp_inserted;
  logic         rsp_refused;
  logic [31:0]  rsp_stat_data;
  logic         merge_valid;
  logic         merge_lookup;
  logic         merge_status;
  logic [15:0]  merge_tag;
  logic         merge_hit;
  logic         merge_inserted;
  logic         merge_refused;
  logic [31:0]  merge_stat_data;

  // Result
  logic         row_write;
  logic [159:0] row_data;
  logic         result_taken;

  // Aging
  logic         aging_toggle;
  logic         aging_tick;
  logic         aging_set;
  logic [23:0]  aging_period;
  logic         age_start;
  logic         age_done;

  // ==========================================================================
  // Resets
  // ==========================================================================

  l4lb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  l4lb_reset_sync u_aging_reset_sync (
    .clk         (aging_clk),
    .async_rst_n (aging_rst_n),
    .sync_rst_n  (aging_rst_sync_n)
  );

  // Aging reset as seen by the core, for the tick window and desc_ready.
  // The aging domain's own synchronized reset is taken rather than the pin,
  // so the window covers every cycle in which the divider is held, however
  // short the pulse on aging_rst_n.
  l4lb_sync u_aging_reset_core_sync (
    .clk      (clk),
    .async_in (aging_rst_sync_n),
    .sync_out (aging_rst_core_n)
  );

  l4lb_top_startup u_startup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .aging_rst_core_n (aging_rst_core_n),
    .req_ready        (req_ready),
    .lkp_ready        (lkp_ready),
    .accept_enable    (accept_enable)
  );

  // ==========================================================================
  // Ingress and hash
  // ==========================================================================

  l4lb_top_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .packet_take   (packet_take),
    .packet_valid  (packet_valid),
    .packet        (packet)
  );

  l4lb_top_hash u_hash (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage1_load (hash_stage1_load),
    .stage2_load (hash_stage2_load),
    .tuple_high  (packet[295:132]),
    .tuple_low   (tuple_low),
    .crc_a       (crc_a),
    .crc_b       (crc_b)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  l4lb_top_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .packet_valid     (packet_valid),
    .packet           (packet),
    .packet_take      (packet_take),
    .hash_stage1_load (hash_stage1_load),
    .hash_stage2_load (hash_stage2_load),
    .tuple_low        (tuple_low),
    .crc_a            (crc_a),
    .crc_b            (crc_b),
    .req_ready        (req_ready),
    .lkp_ready        (lkp_ready),
    .cfg_idle         (cfg_idle),
    .pipe_empty       (pipe_empty),
    .result_taken     (result_taken),
    .req_valid        (req_valid),
    .req_kind         (req_kind),
    .req_set          (req_set),
    .req_digest       (req_digest),
    .req_addr         (req_addr),
    .lkp_valid        (lkp_valid),
    .lkp_kind         (lkp_kind),
    .lkp_vip          (lkp_vip),
    .lkp_index0       (lkp_index0),
    .lkp_index1       (lkp_index1),
    .lkp_index2       (lkp_index2),
    .lkp_hash16       (lkp_hash16),
    .cfg_arg_a        (cfg_arg_a),
    .cfg_arg_b        (cfg_arg_b),
    .cfg_data         (cfg_data),
    .slot_lookup      (slot_lookup),
    .slot_status      (slot_status),
    .slot_tag         (slot_tag),
    .slot_bank        (slot_bank),
    .aging_set        (aging_set),
    .aging_period     (aging_period)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  l4lb_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[0 * BANK_CHAINS +: BANK_CHAINS]),
    .req_valid    (req_valid[0]),
    .req_kind     (req_kind),
    .req_set      (req_set),
    .req_digest   (req_digest),
    .req_addr     (req_addr),
    .req_ready    (req_ready[0]),
    .rsp_valid    (bank_rsp_valid[0]),
    .rsp_hit      (bank_rsp_hit[0]),
    .rsp_version  (bank_rsp_version[0]),
    .rsp_pending  (bank_rsp_pending[0]),
    .rsp_inserted (bank_rsp_inserted[0]),
    .rsp_refused  (bank_rsp_refused[0]),
    .stat_data    (bank_stat_data[0]),
    .ver_valid    (bank_ver_valid[0]),
    .ver_version  (pool_ver_version),
    .ver_discard  (pool_ver_discard),
    .age_start    (age_start),
    .age_busy     (age_busy[0])
  );

  l4lb_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[1 * BANK_CHAINS +: BANK_CHAINS]),
    .req_valid    (req_valid[1]),
    .req_kind     (req_kind),
    .req_set      (req_set),
    .req_digest   (req_digest),
    .req_addr     (req_addr),
    .req_ready    (req_ready[1]),
    .rsp_valid    (bank_rsp_valid[1]),
    .rsp_hit      (bank_rsp_hit[1]),
    .rsp_version  (bank_rsp_version[1]),
    .rsp_pending  (bank_rsp_pending[1]),
    .rsp_inserted (bank_rsp_inserted[1]),
    .rsp_refused  (bank_rsp_refused[1]),
    .stat_data    (bank_stat_data[1]),
    .ver_valid    (bank_ver_valid[1]),
    .ver_version  (pool_ver_version),
    .ver_discard  (pool_ver_discard),
    .age_start    (age_start),
    .age_busy     (age_busy[1])
  );

  l4lb_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[2 * BANK_CHAINS +: BANK_CHAINS]),
    .req_valid    (req_valid[2]),
    .req_kind     (req_kind),
    .req_set      (req_set),
    .req_digest   (req_digest),
    .req_addr     (req_addr),
    .req_ready    (req_ready[2]),
    .rsp_valid    (bank_rsp_valid[2]),
    .rsp_hit      (bank_rsp_hit[2]),
    .rsp_version  (bank_rsp_version[2]),
    .rsp_pending  (bank_rsp_pending[2]),
    .rsp_inserted (bank_rsp_inserted[2]),
    .rsp_refused  (bank_rsp_refused[2]),
    .stat_data    (bank_stat_data[2]),
    .ver_valid    (bank_ver_valid[2]),
    .ver_version  (pool_ver_version),
    .ver_discard  (pool_ver_discard),
    .age_start    (age_start),
    .age_busy     (age_busy[2])
  );

  l4lb_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[3 * BANK_CHAINS +: BANK_CHAINS]),
    .req_valid    (req_valid[3]),
    .req_kind     (req_kind),
    .req_set      (req_set),
    .req_digest   (req_digest),
    .req_addr     (req_addr),
    .req_ready    (req_ready[3]),
    .rsp_valid    (bank_rsp_valid[3]),
    .rsp_hit      (bank_rsp_hit[3]),
    .rsp_version  (bank_rsp_version[3]),
    .rsp_pending  (bank_rsp_pending[3]),
    .rsp_inserted (bank_rsp_inserted[3]),
    .rsp_refused  (bank_rsp_refused[3]),
    .stat_data    (bank_stat_data[3]),
    .ver_valid    (bank_ver_valid[3]),
    .ver_version  (pool_ver_version),
    .ver_discard  (pool_ver_discard),
    .age_start    (age_start),
    .age_busy     (age_busy[3])
  );

  l4lb_pool u_pool (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[POOL_SCAN +: POOL_CHAINS]),
    .scan_out    (scan_out[POOL_SCAN +: POOL_CHAINS]),
    .lkp_valid   (lkp_valid),
    .lkp_kind    (lkp_kind),
    .lkp_vip     (lkp_vip),
    .lkp_index0  (lkp_index0),
    .lkp_index1  (lkp_index1),
    .lkp_index2  (lkp_index2),
    .lkp_hash16  (lkp_hash16),
    .lkp_ready   (lkp_ready),
    .cfg_arg_a   (cfg_arg_a),
    .cfg_arg_b   (cfg_arg_b),
    .cfg_data    (cfg_data),
    .cfg_idle    (cfg_idle),
    .rsp_valid   (pool_rsp_valid),
    .rsp_hit     (pool_rsp_hit),
    .rsp_version (pool_rsp_version),
    .rsp_pending (pool_rsp_pending),
    .ver_valid   (pool_ver_valid),
    .ver_version (pool_ver_version),
    .ver_discard (pool_ver_discard),
    .age_done    (age_done),
    .out_valid   (pool_out_valid),
    .out_address (pool_out_address),
    .out_version (pool_out_version),
    .out_flags   (pool_out_flags)
  );

  // Own chains are stitched in the layout flow
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

  // ==========================================================================
  // Response and context
  // ==========================================================================

  l4lb_top_response_mux u_response_mux (
    .lookup_select     (lookup_select),
    .status_select     (status_select),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_hit      (bank_rsp_hit),
    .bank_rsp_version  (bank_rsp_version),
    .bank_rsp_pending  (bank_rsp_pending),
    .bank_rsp_inserted (bank_rsp_inserted),
    .bank_rsp_refused  (bank_rsp_refused),
    .bank_stat_data    (bank_stat_data),
    .pool_ver_valid    (pool_ver_valid),
    .pool_ver_discard  (pool_ver_discard),
    .bank_ver_valid    (bank_ver_valid),
    .pool_rsp_valid    (pool_rsp_valid),
    .pool_rsp_hit      (pool_rsp_hit),
    .pool_rsp_version  (pool_rsp_version),
    .pool_rsp_pending  (pool_rsp_pending),
    .rsp_hit           (rsp_hit),
    .rsp_inserted      (rsp_inserted),
    .rsp_refused       (rsp_refused),
    .rsp_stat_data     (rsp_stat_data)
  );

  l4lb_top_context u_context (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slot_valid      (lkp_valid),
    .slot_lookup     (slot_lookup),
    .slot_status     (slot_status),
    .slot_tag        (slot_tag),
    .slot_bank       (slot_bank),
    .pipe_empty      (pipe_empty),
    .lookup_select   (lookup_select),
    .status_select   (status_select),
    .rsp_hit         (rsp_hit),
    .rsp_inserted    (rsp_inserted),
    .rsp_refused     (rsp_refused),
    .rsp_stat_data   (rsp_stat_data),
    .merge_valid     (merge_valid),
    .merge_lookup    (merge_lookup),
    .merge_status    (merge_status),
    .merge_tag       (merge_tag),
    .merge_hit       (merge_hit),
    .merge_inserted  (merge_inserted),
    .merge_refused   (merge_refused),
    .merge_stat_data (merge_stat_data)
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  // Pool result in step with the slot context. The check waits until a core
  // reset has reached the pool, one edge after the top, since a random start
  // state can hold results in either pipeline.
  logic [1:0] reset_seen;

  initial reset_seen = 2'b00;

  always @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | (core_rst_n === 1'b0)};
  end

  pool_out_in_step : assert property (
    @(posedge clk) disable iff (reset_seen[1] !== 1'b1 || core_rst_n !== 1'b1)
    pool_out_valid == merge_valid
  ) else $error("pool out_valid differs from the slot context at D+9");

  l4lb_top_merge u_merge (
    .merge_valid     (merge_valid),
    .merge_lookup    (merge_lookup),
    .merge_status    (merge_status),
    .merge_tag       (merge_tag),
    .merge_hit       (merge_hit),
    .merge_inserted  (merge_inserted),
    .merge_refused   (merge_refused),
    .merge_stat_data (merge_stat_data),
    .out_address     (pool_out_address),
    .out_version     (pool_out_version),
    .out_flags       (pool_out_flags),
    .row_write       (row_write),
    .row_data        (row_data)
  );

  l4lb_top_result_fifo u_result_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .row_write    (row_write),
    .row_data     (row_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .result_taken (result_taken)
  );

  // ==========================================================================
  // Aging
  // ==========================================================================

  l4lb_top_aging_divider u_aging_divider (
    .aging_clk   (aging_clk),
    .aging_rst_n (aging_rst_sync_n),
    .toggle      (aging_toggle)
  );

  l4lb_top_aging_tick u_aging_tick (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .aging_rst_core_n (aging_rst_core_n),
    .toggle           (aging_toggle),
    .tick             (aging_tick)
  );

  l4lb_top_sweep u_sweep (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tick         (aging_tick),
    .aging_set    (aging_set),
    .aging_period (aging_period),
    .age_busy     (age_busy),
    .age_start    (age_start),
    .age_done     (age_done)
  );

endmodule
