// ============================================================================
// l4lb_pool_vip_state.sv : per-VIP versions, update state and sweep count
// ============================================================================

module l4lb_pool_vip_state
  import l4lb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Request in stage 0
  input  logic                 request_valid,
  input  logic [3:0]           request_kind,
  input  logic [6:0]           request_vip,
  input  logic [VERSION_W-1:0] request_version,
  input  logic                 clear_running,

  // Row of the request
  output logic [VERSION_W-1:0] row_old,
  output logic [1:0]           row_state,
  output logic                 row_configured,

  // Configuration outcome
  output logic                 config_accepted,
  output logic [VERSION_W-1:0] result_version,
  output logic                 update_end,

  // Sweep count events
  input  logic                 count_clear,
  input  logic [6:0]           count_clear_vip,
  input  logic                 sweep_done,

  // Update in progress
  output logic                 transit_active,
  output logic [6:0]           update_vip
);

  // --------------------------------------------------------------------------
  // Row read
  // --------------------------------------------------------------------------

  logic [VERSION_W-1:0] current_table    [VIPS];
  logic [VERSION_W-1:0] old_table        [VIPS];
  logic [1:0]           state_table      [VIPS];
  logic                 configured_table [VIPS];
  logic [1:0]           count_table      [VIPS];

  logic [VERSION_W-1:0] row_current;
  logic [1:0]           row_sweep_count;
  logic                 pending_active;

  assign row_current     = current_table[request_vip];
  assign row_old         = old_table[request_vip];
  assign row_state       = state_table[request_vip];
  assign row_configured  = configured_table[request_vip];
  assign row_sweep_count = count_table[request_vip];

  // --------------------------------------------------------------------------
  // Acceptance rules
  // --------------------------------------------------------------------------

  logic is_pool_write;
  logic is_begin;
  logic is_commit;
  logic is_end;
  logic is_always;
  logic begin_allowed;
  logic begin_accepted;
  logic commit_accepted;
  logic end_accepted;
  logic state_write;

  assign is_pool_write = request_kind == KIND_POOL_WRITE;
  assign is_begin      = request_kind == KIND_UPDATE_BEGIN;
  assign is_commit     = request_kind == KIND_UPDATE_COMMIT;
  assign is_end        = request_kind == KIND_UPDATE_END;
  assign is_always     = (request_kind == KIND_MEMBER_WRITE)
                       | (request_kind == KIND_AGING_SET)
                       | (request_kind == KIND_STATUS_READ);

  assign begin_allowed = (row_state == STATE_NORMAL)
                       & ~pending_active
                       & ~transit_active
                       & ~clear_running
                       & (request_version[0] != row_current[0])
                       & (request_version != row_old)
                       & (row_sweep_count == 2'd3);

  assign begin_accepted  = request_valid & is_begin & begin_allowed;
  assign commit_accepted = request_valid & is_commit & (row_state == STATE_PENDING);
  assign end_accepted    = request_valid & is_end & (row_state == STATE_TRANSIT);
  assign state_write     = begin_accepted | commit_accepted | end_accepted;
  assign update_end      = end_accepted;

  assign config_accepted = is_always
                         | (is_pool_write & (row_state == STATE_PENDING)
                                          & (request_version == row_current))
                         | (is_begin & begin_allowed)
                         | (is_commit & (row_state == STATE_PENDING))
                         | (is_end & (row_state == STATE_TRANSIT));

  assign result_version = begin_accepted ? request_version : row_current;

  // --------------------------------------------------------------------------
  // Row update values
  // --------------------------------------------------------------------------

  logic [VERSION_W-1:0] next_current;
  logic [VERSION_W-1:0] next_old;
  logic [1:0]           next_state;
  logic                 next_configured;

  always_comb begin
    next_current    = row_current;
    next_old        = row_old;
    next_state      = row_state;
    next_configured = row_configured;
    if (is_begin) begin
      next_current = request_version;
      next_old     = row_current;
      next_state   = STATE_PENDING;
    end
    if (is_commit) begin
      next_state      = STATE_TRANSIT;
      next_configured = 1'b1;
    end
    if (is_end) begin
      next_state = STATE_NORMAL;
    end
  end

  // --------------------------------------------------------------------------
  // Rows, one clock gate each
  // --------------------------------------------------------------------------

  for (genvar row = 0; row < VIPS; row++) begin : g_row
    logic [VERSION_W-1:0] current_version;
    logic [VERSION_W-1:0] old_version;
    logic [1:0]           update_state;
    logic                 configured;
    logic [1:0]           sweep_count;
    logic                 row_write;
    logic                 row_count_clear;
    logic                 row_enable;
    logic                 row_clk;

    assign row_write       = state_write & (request_vip == 7'(row));
    assign row_count_clear = (count_clear & (count_clear_vip == 7'(row)))
                           | (row_write & is_begin);
    assign row_enable      = ~reset_n | row_write | row_count_clear | sweep_done;

    l4lb_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!reset_n) begin
        current_version <= '0;
        old_version     <= '0;
        update_state    <= STATE_NORMAL;
        configured      <= 1'b0;
        sweep_count     <= 2'd3;
      end else begin
        if (row_write) begin
          current_version <= next_current;
          old_version     <= next_old;
          update_state    <= next_state;
          configured      <= next_configured;
        end
        if (row_count_clear) begin
          sweep_count <= 2'd0;
        end else if (sweep_done && sweep_count != 2'd3) begin
          sweep_count <= sweep_count + 2'd1;
        end
      end
    end

    assign current_table[row]    = current_version;
    assign old_table[row]        = old_version;
    assign state_table[row]      = update_state;
    assign configured_table[row] = configured;
    assign count_table[row]      = sweep_count;
  end

  // --------------------------------------------------------------------------
  // Update in progress
  // --------------------------------------------------------------------------

  // Only one VIP can be PENDING or TRANSIT, so these flags stand in for
  // a search of all rows in the BEGIN rule and the filter read decision.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_active <= 1'b0;
      transit_active <= 1'b0;
      update_vip     <= '0;
    end else begin
      if (begin_accepted) begin
        pending_active <= 1'b1;
        update_vip     <= request_vip;
      end
      if (commit_accepted) begin
        pending_active <= 1'b0;
        transit_active <= 1'b1;
      end
      if (end_accepted) begin
        transit_active <= 1'b0;
      end
    end
  end

endmodule
