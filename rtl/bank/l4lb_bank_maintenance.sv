// ============================================================================
// l4lb_bank_maintenance.sv : set read-modify-write, sweep and clearing
// ============================================================================

module l4lb_bank_maintenance
  import l4lb_pkg::*;
#(
  parameter int WAY_BITS = $clog2(WAYS),
  parameter int ROW_BITS = $clog2(PENDING)
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              lookup_owns,
  input  logic                              compare_lookup,
  input  logic [7:0]                        compare_set,
  input  logic [WAYS-1:0]                   compare_way_hit,
  input  logic [WAYS*32-1:0]                read_data,

  input  logic [PENDING-1:0]                entry_valid,
  input  logic [PENDING-1:0]                entry_version_valid,
  input  logic [PENDING-1:0][7:0]           entry_set,
  input  logic [PENDING-1:0][DIGEST_W-1:0]  entry_digest,
  input  logic [PENDING-1:0][WAY_BITS-1:0]  entry_way,
  input  logic [PENDING-1:0][VERSION_W-1:0] entry_version,
  output logic [PENDING-1:0]                retire,

  input  logic                              touch_valid,
  input  logic [7:0]                        touch_set,
  input  logic [WAYS-1:0]                   touch_ways,
  output logic                              touch_consume,
  output logic [7:0]                        operation_set,

  input  logic                              age_start,
  output logic                              age_busy,
  output logic                              sweep_done,

  output logic                              macro_enable,
  output logic                              macro_write,
  output logic [7:0]                        macro_address,
  output logic [WAYS*32-1:0]                macro_write_data,

  output logic                              clear_active,
  output logic                              force_low,
  output logic                              insert_update,
  output logic                              aged_update,
  output logic [WAY_BITS:0]                 aged_count
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_WRITE
  } state_t;

  state_t              state;
  logic                operation_sweep;
  logic                operation_insert;
  logic [ROW_BITS-1:0] operation_row;
  logic [7:0]  clear_set;
  logic        sweep_active;
  logic [7:0]  sweep_set;

  // ==========================================================================
  // Work selection
  // ==========================================================================

  logic [PENDING-1:0]  insert_rows;
  logic                insert_work;
  logic [ROW_BITS-1:0] insert_row;
  logic [7:0]          insert_set;
  logic                work;
  logic [7:0]          select_set;
  logic                select_sweep;

  assign insert_rows = entry_valid & entry_version_valid;
  assign insert_work = |insert_rows;

  always_comb begin
    logic below;
    below      = 1'b0;
    insert_row = '0;
    insert_set = '0;
    for (int e = 0; e < PENDING; e++) begin
      if (insert_rows[e] && !below) begin
        insert_row = ROW_BITS'(e);
        insert_set = entry_set[e];
      end
      below = below || insert_rows[e];
    end
  end

  // A sweep step waits while a pending row of its set has no version yet.
  // The step would otherwise miss that entry, whose write-back then leaves it
  // one sweep longer than the aging rule allows. The version comes two cycles
  // after the allocation, so the wait is short.
  logic sweep_waits;

  always_comb begin
    sweep_waits = 1'b0;
    for (int e = 0; e < PENDING; e++) begin
      sweep_waits = sweep_waits || (entry_valid[e] && !entry_version_valid[e] && (entry_set[e] == sweep_set));
    end
  end

  // Inserts first, then touches, then sweep steps
  assign work         = insert_work || touch_valid || (sweep_active && !sweep_waits);
  assign select_sweep = !insert_work && !touch_valid;
  assign select_set   = insert_work ? insert_set
                      : touch_valid ? touch_set
                      : sweep_set;

  // ==========================================================================
  // Macro grants
  // ==========================================================================

  logic same_set_compare;
  logic read_grant;
  logic write_grant;

  // A sweep write waits while a lookup of its set compares, because that
  // lookup may touch an idle entry that the write would otherwise expire.
  assign same_set_compare = compare_lookup && (compare_set == operation_set);

  assign read_grant  = (state == STATE_IDLE) && !clear_active && work && !lookup_owns;
  assign write_grant = (state == STATE_WRITE) && !lookup_owns
                    && !(operation_sweep && same_set_compare);

  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= STATE_IDLE;
      operation_set    <= '0;
      operation_sweep  <= 1'b0;
      operation_insert <= 1'b0;
      operation_row    <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (read_grant) begin
            state            <= STATE_DATA;
            operation_set    <= select_set;
            operation_sweep  <= select_sweep;
            operation_insert <= insert_work;
            operation_row    <= insert_row;
          end
        end
        STATE_DATA: begin
          state <= STATE_WRITE;
        end
        STATE_WRITE: begin
          if (write_grant) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Set data register
  // ==========================================================================

  logic                  data_clk;
  logic [WAYS*32-1:0]    set_data;

  l4lb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (reset || (state == STATE_DATA)),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      set_data <= '0;
    end else begin
      set_data <= read_data;
    end
  end

  // Hits of the set seen after its read
  logic [WAYS-1:0] hit_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_mask <= '0;
    end else if (read_grant) begin
      hit_mask <= '0;
    end else if ((state != STATE_IDLE) && same_set_compare) begin
      hit_mask <= hit_mask | compare_way_hit;
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  // One pending entry is written per operation. It stays valid until the
  // write, so its row fields can be read at the write without a copy.
  logic [WAY_BITS-1:0]   insert_way;
  logic [31:0]           insert_word;
  logic [WAYS-1:0]       insert_ways;
  logic [WAYS-1:0]       expire;
  logic [WAYS-1:0]       live;
  logic [WAYS-1:0][31:0] merged_word;

  assign insert_way  = entry_way[operation_row];
  assign insert_word = {2'b01, entry_version[operation_row], entry_digest[operation_row]};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      insert_ways[w] = operation_insert && (insert_way == WAY_BITS'(w));
    end
  end

  // Entry: idle 31, valid 30, version 29:24, digest 23:0
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [31:0] old_word;
      logic        old_valid;
      logic        old_idle;
      logic        new_idle;
      old_word  = set_data[32*w +: 32];
      old_valid = old_word[30];
      old_idle  = old_word[31];
      live[w]   = touch_ways[w] || (operation_sweep && hit_mask[w]);
      expire[w] = operation_sweep && old_valid && old_idle && !live[w] && !insert_ways[w];
      // A sweep write orders a hit in its window before the sweep step, so the
      // hit entry survives but is marked idle like every other valid entry.
      new_idle  = operation_sweep ? old_valid : (old_idle && !live[w]);
      if (insert_ways[w]) begin
        merged_word[w] = insert_word;
      end else if (expire[w]) begin
        merged_word[w] = '0;
      end else begin
        merged_word[w] = {new_idle, old_word[30:0]};
      end
    end
  end

  // ==========================================================================
  // Macro port
  // ==========================================================================

  // Clearing writes the merge of the reset data register, which is all zero
  // because no pending entry or touch exists before the first lookup.
  assign macro_enable     = clear_active || read_grant || write_grant;
  assign macro_write      = clear_active || write_grant;
  assign macro_address    = clear_active ? clear_set
                          : (state == STATE_IDLE) ? select_set
                          : operation_set;
  assign macro_write_data = merged_word;

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      retire[e] = write_grant && operation_insert && (operation_row == ROW_BITS'(e));
    end
  end

  assign touch_consume = write_grant;

  // ==========================================================================
  // Clearing after reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_set    <= '0;
    end else if (clear_active) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic sweep_last_write;

  assign sweep_last_write = write_grant && operation_sweep && (sweep_set == 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      sweep_set    <= '0;
      sweep_done   <= 1'b0;
    end else begin
      sweep_done <= sweep_last_write;
      if (!sweep_active && age_start) begin
        sweep_active <= 1'b1;
        sweep_set    <= '0;
      end else if (write_grant && operation_sweep) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  assign age_busy = sweep_active;

  // ==========================================================================
  // Forced slot
  // ==========================================================================

  logic       blocked_read;
  logic       blocked_write;
  logic       blocked;
  logic [2:0] wait_count;
  logic [1:0] force_shift;
  logic       force_trigger;

  assign blocked_read  = (state == STATE_IDLE) && !clear_active && work && lookup_owns;
  assign blocked_write = (state == STATE_WRITE) && !write_grant;
  assign blocked       = blocked_read || blocked_write;

  // The ready withdrawn at the end of the fourth blocked cycle frees the macro
  // two edges later, so the engine gets its edge after five lost ones. A read
  // takes the pattern low, high, low (read, lookup, write). A write takes low,
  // low, whose second free edge has an empty compare stage.
  assign force_trigger = blocked && (force_shift == 2'b00) && (wait_count == 3'd3);
  assign force_low     = force_trigger || force_shift[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count  <= '0;
      force_shift <= '0;
    end else begin
      if (force_trigger) begin
        force_shift <= blocked_read ? 2'b10 : 2'b01;
      end else begin
        force_shift <= force_shift >> 1;
      end
      if (!blocked || force_trigger) begin
        wait_count <= '0;
      end else if ((force_shift == 2'b00) && (wait_count != 3'd7)) begin
        wait_count <= wait_count + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Counts for the status registers
  // ==========================================================================

  logic [WAY_BITS:0] expire_count;

  always_comb begin
    expire_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      expire_count = expire_count + (WAY_BITS+1)'(expire[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_update <= 1'b0;
      aged_update   <= 1'b0;
      aged_count    <= '0;
    end else begin
      insert_update <= write_grant && operation_insert;
      aged_update   <= write_grant && (|expire);
      aged_count    <= expire_count;
    end
  end

endmodule
