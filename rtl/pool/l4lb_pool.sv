// ============================================================================
// l4lb_pool.sv : pool partition, versions and backend selection
// ============================================================================

module l4lb_pool
  import l4lb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [POOL_CHAINS-1:0] scan_in,
  output logic [POOL_CHAINS-1:0] scan_out,

  input  logic                   lkp_valid,
  input  logic [3:0]             lkp_kind,
  input  logic [6:0]             lkp_vip,
  input  logic [INDEX_W-1:0]     lkp_index0,
  input  logic [INDEX_W-1:0]     lkp_index1,
  input  logic [INDEX_W-1:0]     lkp_index2,
  input  logic [15:0]            lkp_hash16,
  output logic                   lkp_ready,

  input  logic [31:0]            cfg_arg_a,
  input  logic [31:0]            cfg_arg_b,
  input  logic [127:0]           cfg_data,
  output logic                   cfg_idle,

  input  logic                   rsp_valid,
  input  logic                   rsp_hit,
  input  logic [VERSION_W-1:0]   rsp_version,
  input  logic                   rsp_pending,

  output logic                   ver_valid,
  output logic [VERSION_W-1:0]   ver_version,
  output logic                   ver_discard,

  input  logic                   age_done,

  output logic                   out_valid,
  output logic [127:0]           out_address,
  output logic [VERSION_W-1:0]   out_version,
  output logic [FLAGS_W-1:0]     out_flags
);

  // Every lookup in flight may still queue a bit set, so lkp_ready counts
  // the five that can be in flight against the queue. At one new flow in
  // two on the updating VIP the engine runs at its limit of one set per two
  // cycles, and sixteen rows stalled the front end about three times less
  // often there than eight.
  localparam int QUEUE_DEPTH = 16;
  localparam int LEVEL_W     = $clog2(QUEUE_DEPTH + 1);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Stage 0: input registers (D)
  // ==========================================================================

  logic                 in_valid;
  logic [3:0]           in_kind;
  logic [6:0]           in_vip;
  logic [INDEX_W-1:0]   in_index0;
  logic [INDEX_W-1:0]   in_index1;
  logic [INDEX_W-1:0]   in_index2;
  logic [15:0]          in_hash16;
  logic [VERSION_W-1:0] in_arg_a;
  logic [8:0]           in_base;
  logic [8:0]           in_count;
  logic                 sweep_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid   <= 1'b0;
      in_kind    <= '0;
      in_vip     <= '0;
      in_index0  <= '0;
      in_index1  <= '0;
      in_index2  <= '0;
      in_hash16  <= '0;
      in_arg_a   <= '0;
      in_base    <= '0;
      in_count   <= '0;
      sweep_done <= 1'b0;
    end else begin
      in_valid   <= lkp_valid & lkp_ready;
      in_kind    <= lkp_kind;
      in_vip     <= lkp_vip;
      in_index0  <= lkp_index0;
      in_index1  <= lkp_index1;
      in_index2  <= lkp_index2;
      in_hash16  <= lkp_hash16;
      in_arg_a   <= cfg_arg_a[VERSION_W-1:0];
      in_base    <= cfg_arg_b[8:0];
      in_count   <= cfg_arg_b[24:16];
      sweep_done <= age_done;
    end
  end

  // Member write register
  logic         member_take;
  logic         member_clk;
  logic [8:0]   member_slot;
  logic [127:0] member_data;

  assign member_take = lkp_valid & lkp_ready & (lkp_kind == KIND_MEMBER_WRITE);

  l4lb_clock_gate u_member_gate (
    .clk       (clk),
    .enable    (~reset_n | member_take),
    .scan_en   (scan_en),
    .gated_clk (member_clk)
  );

  // The register holds the write until the member table takes it at D+8,
  // so the top must not dispatch another MEMBER_WRITE before then.
  always_ff @(posedge member_clk) begin
    if (!reset_n) begin
      member_slot <= '0;
      member_data <= '0;
    end else begin
      member_slot <= cfg_arg_a[8:0];
      member_data <= cfg_data;
    end
  end

  // Kind decode
  logic in_lookup;
  logic in_pool_write;
  logic in_member_write;
  logic in_unknown;

  assign in_lookup       = in_valid & (in_kind == KIND_LOOKUP);
  assign in_pool_write   = in_valid & (in_kind == KIND_POOL_WRITE);
  assign in_member_write = in_valid & (in_kind == KIND_MEMBER_WRITE);
  assign in_unknown      = in_kind[3];

  // ==========================================================================
  // VIP state and clearing
  // ==========================================================================

  logic [VERSION_W-1:0] row_old;
  logic [1:0]           row_state;
  logic                 row_configured;
  logic                 config_accepted;
  logic [VERSION_W-1:0] result_version;
  logic                 update_end;
  logic                 count_clear;
  logic [6:0]           count_clear_vip;
  logic                 transit_active;
  logic [6:0]           update_vip;
  logic                 init_active;
  logic                 clear_active;
  logic                 end_active;
  logic [7:0]           clear_row;

  l4lb_pool_vip_state u_vip_state (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request_valid   (in_valid),
    .request_kind    (in_kind),
    .request_vip     (in_vip),
    .request_version (in_arg_a),
    .clear_running   (end_active),
    .row_old         (row_old),
    .row_state       (row_state),
    .row_configured  (row_configured),
    .config_accepted (config_accepted),
    .result_version  (result_version),
    .update_end      (update_end),
    .count_clear     (count_clear),
    .count_clear_vip (count_clear_vip),
    .sweep_done      (sweep_done),
    .transit_active  (transit_active),
    .update_vip      (update_vip)
  );

  l4lb_pool_clear u_clear (
    .clk          (clk),
    .reset_n      (reset_n),
    .update_end   (update_end),
    .init_active  (init_active),
    .clear_active (clear_active),
    .end_active   (end_active),
    .clear_row    (clear_row)
  );

  // ==========================================================================
  // Stage 1: VIP row (D+1)
  // ==========================================================================

  logic                 filter_read;

  logic                 stage1_valid;
  logic                 stage1_lookup;
  logic                 stage1_refused;
  logic                 stage1_unknown;
  logic [6:0]           stage1_vip;
  logic [VERSION_W-1:0] stage1_current;
  logic [VERSION_W-1:0] stage1_old;
  logic [1:0]           stage1_state;
  logic                 stage1_configured;
  logic [INDEX_W-1:0]   stage1_index0;
  logic [INDEX_W-1:0]   stage1_index1;
  logic [INDEX_W-1:0]   stage1_index2;
  logic [15:0]          stage1_hash16;
  logic                 stage1_pool_write;
  logic [7:0]           stage1_pool_row;
  logic [8:0]           stage1_pool_base;
  logic [8:0]           stage1_pool_count;

  assign filter_read = in_lookup & transit_active & (in_vip == update_vip);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid      <= 1'b0;
      stage1_lookup     <= 1'b0;
      stage1_refused    <= 1'b0;
      stage1_unknown    <= 1'b0;
      stage1_vip        <= '0;
      stage1_current    <= '0;
      stage1_old        <= '0;
      stage1_state      <= STATE_NORMAL;
      stage1_configured <= 1'b0;
      stage1_index0     <= '0;
      stage1_index1     <= '0;
      stage1_index2     <= '0;
      stage1_hash16     <= '0;
      stage1_pool_write <= 1'b0;
      stage1_pool_row   <= '0;
      stage1_pool_base  <= '0;
      stage1_pool_count <= '0;
    end else begin
      stage1_valid      <= in_valid;
      stage1_lookup     <= in_lookup;
      stage1_refused    <= in_valid & ~in_lookup & ~config_accepted;
      stage1_unknown    <= in_valid & in_unknown;
      stage1_vip        <= in_vip;
      stage1_current    <= result_version;
      stage1_old        <= row_old;
      stage1_state      <= row_state;
      stage1_configured <= row_configured;
      stage1_index0     <= in_index0;
      stage1_index1     <= in_index1;
      stage1_index2     <= in_index2;
      stage1_hash16     <= in_hash16;
      stage1_pool_write <= in_pool_write & config_accepted;
      stage1_pool_row   <= {in_vip, in_arg_a[0]};
      stage1_pool_base  <= in_base;
      stage1_pool_count <= in_count;
    end
  end

  // ==========================================================================
  // Stage 2: miss version (D+2)
  // ==========================================================================

  logic                 filter_set;
  logic [VERSION_W-1:0] miss_version;
  logic                 stage1_candidate;

  always_comb begin
    miss_version = stage1_current;
    if (stage1_configured) begin
      if (stage1_state == STATE_PENDING) begin
        miss_version = stage1_old;
      end
      if (stage1_state == STATE_TRANSIT && filter_set) begin
        miss_version = stage1_old;
      end
    end
  end

  // A lookup that would set filter bits if it missed
  assign stage1_candidate = stage1_lookup & stage1_configured & (stage1_state == STATE_PENDING);

  logic                 stage2_valid;
  logic                 stage2_lookup;
  logic                 stage2_refused;
  logic                 stage2_unknown;
  logic [6:0]           stage2_vip;
  logic [VERSION_W-1:0] stage2_current;
  logic [VERSION_W-1:0] stage2_old;
  logic                 stage2_configured;
  logic                 stage2_candidate;
  logic [INDEX_W-1:0]   stage2_index0;
  logic [INDEX_W-1:0]   stage2_index1;
  logic [INDEX_W-1:0]   stage2_index2;
  logic [15:0]          stage2_hash16;
  logic                 stage2_pool_write;
  logic [7:0]           stage2_pool_row;
  logic [8:0]           stage2_pool_base;
  logic [8:0]           stage2_pool_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ver_valid         <= 1'b0;
      ver_version       <= '0;
      ver_discard       <= 1'b0;
      stage2_valid      <= 1'b0;
      stage2_lookup     <= 1'b0;
      stage2_refused    <= 1'b0;
      stage2_unknown    <= 1'b0;
      stage2_vip        <= '0;
      stage2_current    <= '0;
      stage2_old        <= '0;
      stage2_configured <= 1'b0;
      stage2_candidate  <= 1'b0;
      stage2_index0     <= '0;
      stage2_index1     <= '0;
      stage2_index2     <= '0;
      stage2_hash16     <= '0;
      stage2_pool_write <= 1'b0;
      stage2_pool_row   <= '0;
      stage2_pool_base  <= '0;
      stage2_pool_count <= '0;
    end else begin
      ver_valid         <= stage1_lookup;
      ver_version       <= miss_version;
      ver_discard       <= stage1_lookup & ~stage1_configured;
      stage2_valid      <= stage1_valid;
      stage2_lookup     <= stage1_lookup;
      stage2_refused    <= stage1_refused;
      stage2_unknown    <= stage1_unknown;
      stage2_vip        <= stage1_vip;
      stage2_current    <= stage1_current;
      stage2_old        <= stage1_old;
      stage2_configured <= stage1_configured;
      stage2_candidate  <= stage1_candidate;
      stage2_index0     <= stage1_index0;
      stage2_index1     <= stage1_index1;
      stage2_index2     <= stage1_index2;
      stage2_hash16     <= stage1_hash16;
      stage2_pool_write <= stage1_pool_write;
      stage2_pool_row   <= stage1_pool_row;
      stage2_pool_base  <= stage1_pool_base;
      stage2_pool_count <= stage1_pool_count;
    end
  end

  // ==========================================================================
  // Stage 3: bank response (D+3)
  // ==========================================================================

  // A refused insert is a miss like any other here. It sets its filter
  // bits in PENDING, so the flow keeps the old version after COMMIT.

  logic                 response_valid;
  logic                 response_hit;
  logic [VERSION_W-1:0] response_version;
  logic                 response_pending;

  logic                 stage3_valid;
  logic                 stage3_lookup;
  logic                 stage3_refused;
  logic                 stage3_unknown;
  logic [6:0]           stage3_vip;
  logic [VERSION_W-1:0] stage3_current;
  logic [VERSION_W-1:0] stage3_old;
  logic                 stage3_configured;
  logic                 stage3_candidate;
  logic [VERSION_W-1:0] stage3_miss_version;
  logic [INDEX_W-1:0]   stage3_index0;
  logic [INDEX_W-1:0]   stage3_index1;
  logic [INDEX_W-1:0]   stage3_index2;
  logic [15:0]          stage3_hash16;
  logic                 stage3_pool_write;
  logic [7:0]           stage3_pool_row;
  logic [8:0]           stage3_pool_base;
  logic [8:0]           stage3_pool_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid      <= 1'b0;
      response_hit        <= 1'b0;
      response_version    <= '0;
      response_pending    <= 1'b0;
      stage3_valid        <= 1'b0;
      stage3_lookup       <= 1'b0;
      stage3_refused      <= 1'b0;
      stage3_unknown      <= 1'b0;
      stage3_vip          <= '0;
      stage3_current      <= '0;
      stage3_old          <= '0;
      stage3_configured   <= 1'b0;
      stage3_candidate    <= 1'b0;
      stage3_miss_version <= '0;
      stage3_index0       <= '0;
      stage3_index1       <= '0;
      stage3_index2       <= '0;
      stage3_hash16       <= '0;
      stage3_pool_write   <= 1'b0;
      stage3_pool_row     <= '0;
      stage3_pool_base    <= '0;
      stage3_pool_count   <= '0;
    end else begin
      response_valid      <= rsp_valid;
      response_hit        <= rsp_hit;
      response_version    <= rsp_version;
      response_pending    <= rsp_pending;
      stage3_valid        <= stage2_valid;
      stage3_lookup       <= stage2_lookup;
      stage3_refused      <= stage2_refused;
      stage3_unknown      <= stage2_unknown;
      stage3_vip          <= stage2_vip;
      stage3_current      <= stage2_current;
      stage3_old          <= stage2_old;
      stage3_configured   <= stage2_configured;
      stage3_candidate    <= stage2_candidate;
      stage3_miss_version <= ver_version;
      stage3_index0       <= stage2_index0;
      stage3_index1       <= stage2_index1;
      stage3_index2       <= stage2_index2;
      stage3_hash16       <= stage2_hash16;
      stage3_pool_write   <= stage2_pool_write;
      stage3_pool_row     <= stage2_pool_row;
      stage3_pool_base    <= stage2_pool_base;
      stage3_pool_count   <= stage2_pool_count;
    end
  end

  // Final version
  logic                 known_hit;
  logic                 missed;
  logic [VERSION_W-1:0] final_version;
  logic                 is_current;
  logic                 is_old;
  logic                 stale;
  logic                 old_result;
  logic                 backend_lookup;
  logic                 enqueue;

  assign known_hit      = response_valid & response_hit & ~response_pending;
  assign missed         = response_valid & ~response_hit;
  assign final_version  = known_hit ? response_version : stage3_miss_version;
  assign is_current     = final_version == stage3_current;
  assign is_old         = final_version == stage3_old;
  assign stale          = stage3_lookup & ~is_current & ~is_old;
  assign old_result     = stage3_lookup & is_old & ~is_current;
  assign backend_lookup = stage3_lookup & stage3_configured & ~stale;

  assign enqueue         = stage3_candidate & missed;
  assign count_clear     = old_result & stage3_configured;
  assign count_clear_vip = stage3_vip;

  // ==========================================================================
  // Transit filter
  // ==========================================================================

  logic [LEVEL_W-1:0] queue_level_next;

  l4lb_pool_filter #(
    .DEPTH   (QUEUE_DEPTH),
    .LEVEL_W (LEVEL_W)
  ) u_filter (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .lookup_read      (filter_read),
    .lookup_index0    (in_index0),
    .lookup_index1    (in_index1),
    .lookup_index2    (in_index2),
    .test_bit0        (stage1_index0[5:0]),
    .test_bit1        (stage1_index1[5:0]),
    .test_bit2        (stage1_index2[5:0]),
    .filter_set       (filter_set),
    .enqueue          (enqueue),
    .enqueue_index0   (stage3_index0),
    .enqueue_index1   (stage3_index1),
    .enqueue_index2   (stage3_index2),
    .clear_active     (clear_active),
    .clear_row        (clear_row),
    .queue_level_next (queue_level_next),
    .idle             (cfg_idle)
  );

  // Ready counts the queue after this edge, the lookups in stages 0 to 2,
  // a packet taken at this edge whenever ready is high, and one at the next.
  logic [LEVEL_W+1:0] queue_demand;

  assign queue_demand = (LEVEL_W + 2)'(queue_level_next)
                      + (LEVEL_W + 2)'(in_lookup)
                      + (LEVEL_W + 2)'(stage1_candidate)
                      + (LEVEL_W + 2)'(stage2_candidate)
                      + (LEVEL_W + 2)'(lkp_ready)
                      + (LEVEL_W + 2)'(1);

  // The reset input clears ready one edge before the reset register acts
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      lkp_ready <= 1'b0;
    end else begin
      lkp_ready <= ~init_active & (queue_demand <= (LEVEL_W + 2)'(QUEUE_DEPTH));
    end
  end

  // ==========================================================================
  // Stage 4 to 8: backend selection
  // ==========================================================================

  logic         backend_valid;
  logic [127:0] backend_address;

  l4lb_pool_member u_member (
    .clk               (clk),
    .reset_n           (reset_n),
    .init_active       (init_active),
    .clear_row         (clear_row),
    .table_write       (stage3_pool_write),
    .table_write_row   (stage3_pool_row),
    .table_write_base  (stage3_pool_base),
    .table_write_count (stage3_pool_count),
    .lookup_read       (backend_lookup),
    .lookup_row        ({stage3_vip, final_version[0]}),
    .lookup_hash16     (stage3_hash16),
    .member_write      (in_member_write),
    .member_write_slot (member_slot),
    .member_write_data (member_data),
    .backend_valid     (backend_valid),
    .backend_address   (backend_address)
  );

  // Result context
  localparam int RESULT_STAGES = 5;

  logic                 tail_valid   [RESULT_STAGES];
  logic                 tail_lookup  [RESULT_STAGES];
  logic [VERSION_W-1:0] tail_version [RESULT_STAGES];
  logic [FLAGS_W-1:0]   tail_flags   [RESULT_STAGES];
  logic [FLAGS_W-1:0]   stage3_flags;

  always_comb begin
    stage3_flags                   = '0;
    stage3_flags[FLAG_SLOW_PATH]   = stale | (stage3_lookup & ~stage3_configured);
    stage3_flags[FLAG_STALE]       = stale;
    stage3_flags[FLAG_OLD_VERSION] = old_result;
    stage3_flags[FLAG_CONFIG]      = stage3_valid & ~stage3_lookup;
    stage3_flags[FLAG_REFUSED]     = stage3_refused;
    stage3_flags[FLAG_UNKNOWN]     = stage3_unknown;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage < RESULT_STAGES; stage++) begin
        tail_valid[stage]   <= 1'b0;
        tail_lookup[stage]  <= 1'b0;
        tail_version[stage] <= '0;
        tail_flags[stage]   <= '0;
      end
    end else begin
      tail_valid[0]   <= stage3_valid;
      tail_lookup[0]  <= stage3_lookup;
      tail_version[0] <= stage3_lookup ? final_version : stage3_current;
      tail_flags[0]   <= stage3_flags;
      for (int stage = 1; stage < RESULT_STAGES; stage++) begin
        tail_valid[stage]   <= tail_valid[stage - 1];
        tail_lookup[stage]  <= tail_lookup[stage - 1];
        tail_version[stage] <= tail_version[stage - 1];
        tail_flags[stage]   <= tail_flags[stage - 1];
      end
    end
  end

  // ==========================================================================
  // Output registers (D+9)
  // ==========================================================================

  logic [FLAGS_W-1:0] final_flags;

  always_comb begin
    final_flags                  = tail_flags[RESULT_STAGES - 1];
    final_flags[FLAG_NO_BACKEND] = tail_lookup[RESULT_STAGES - 1] & ~backend_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid   <= 1'b0;
      out_address <= '0;
      out_version <= '0;
      out_flags   <= '0;
    end else begin
      out_valid   <= tail_valid[RESULT_STAGES - 1];
      out_address <= backend_valid ? backend_address : 128'd0;
      out_version <= tail_version[RESULT_STAGES - 1];
      out_flags   <= final_flags;
    end
  end

endmodule
