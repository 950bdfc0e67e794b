// ============================================================================
// l4lb_top_sweep.sv : sweep period counter and sweep handshake
// ============================================================================

module l4lb_top_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic        aging_set,
  input  logic [23:0] aging_period,
  input  logic [3:0]  age_busy,
  output logic        age_start,
  output logic        age_done
);

  logic [23:0] period;
  logic [23:0] tick_count;
  logic [23:0] tick_count_next;
  logic        running;
  logic [3:0]  busy_seen;
  logic        sweep_end;
  logic        period_reached;

  assign tick_count_next = tick_count + 24'd1;
  assign period_reached  = (tick_count_next >= period);

  // A bank raises age_busy a few cycles after age_start, so the sweep ends
  // only when every bank has been seen busy and none is busy any more.
  assign sweep_end = running & (&busy_seen) & ~|age_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period     <= 24'd0;
      tick_count <= 24'd0;
      running    <= 1'b0;
      busy_seen  <= 4'd0;
      age_start  <= 1'b0;
      age_done   <= 1'b0;
    end else begin
      age_start <= 1'b0;
      age_done  <= 1'b0;

      // Sweep in progress
      if (running) begin
        busy_seen <= busy_seen | age_busy;
        if (sweep_end) begin
          running  <= 1'b0;
          age_done <= 1'b1;
        end
      end

      // Period count, from the end of the last sweep or the period write
      if (aging_set) begin
        period     <= aging_period;
        tick_count <= 24'd0;
      end else if (!running && tick && period != 24'd0) begin
        if (period_reached) begin
          tick_count <= 24'd0;
          running    <= 1'b1;
          busy_seen  <= 4'd0;
          age_start  <= 1'b1;
        end else begin
          tick_count <= tick_count_next;
        end
      end
    end
  end

endmodule
