// ============================================================================
// l4lb_tb_scoreboard.sv : port monitor and result checker
// ============================================================================

`timescale 1ns / 1ps

module l4lb_tb_scoreboard
  import l4lb_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         desc_valid,
  input logic         desc_ready,
  input logic [383:0] desc_data,
  input logic         res_valid,
  input logic         res_ready,
  input logic [159:0] res_data
);

  typedef struct {
    logic [383:0] data;
    longint       accept;
  } flight_t;

  engine_model  model;
  flight_t      flight [$];
  longint       cycle;

  // Reset tracking
  int           reset_low;
  longint       release_cycle;
  bit           ready_seen;

  // Output hold check
  bit           res_stalled;
  logic [159:0] res_held;

  initial begin
    model         = new();
    cycle         = 0;
    reset_low     = 0;
    release_cycle = -100000;
    ready_seen    = 0;
    res_stalled   = 0;
  end

  function void fail(input string text);
    model.fail($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  function int errors();
    return model == null ? 0 : model.errors;
  endfunction

  // Packets lost to a core reset leave their table writes unknown
  function void flush();
    foreach (flight[i]) begin
      if (flight[i].data[383:380] == MEMBER_WRITE)
        model.member_known[flight[i].data[136:128]] = 0;
    end
    flight.delete();
    model.in_flight = 0;
    model.core_reset();
  endfunction

  always @(posedge clk) begin
    logic [159:0] produced;
    flight_t      head;
    cycle <= cycle + 1;
    model.cycle = cycle + 1;

    // Core reset
    if (rst_n !== 1'b1) begin
      if (reset_low == 0) flush();
      reset_low <= reset_low + 1;
      ready_seen <= 0;
      res_stalled <= 0;
      // reset_low is 0 on the first edge that samples rst_n low. desc_ready
      // is low from the third edge, at which the core reset clears the
      // registers behind it, and res_valid from the fourth.
      if (reset_low >= 2 && desc_ready !== 1'b0) fail("desc_ready not low in reset");
      if (reset_low >= 3 && res_valid !== 1'b0) fail("res_valid not low in reset");

      // A member write taken on the first two edges may or may not be done
      if (reset_low < 2 && desc_valid && desc_ready === 1'b1 && desc_data[383:380] == MEMBER_WRITE)
        model.member_known[desc_data[136:128]] = 0;
    end else begin
      if (reset_low != 0) begin
        release_cycle <= cycle;
        reset_low <= 0;
      end

      // Start-up clearing
      if (desc_ready === 1'b1 && !ready_seen) begin
        ready_seen <= 1;
        if (reset_low == 0 && cycle - release_cycle < 256)
          fail($sformatf("desc_ready rose %0d cycles after reset", cycle - release_cycle));
      end
      if (!ready_seen && reset_low == 0 && cycle - release_cycle == 2000)
        fail("desc_ready still low 2000 cycles after reset");
      if (desc_ready !== 1'b0 && desc_ready !== 1'b1) fail("desc_ready unknown");
      if (res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown");

      // Accepted packets
      if (desc_valid && desc_ready === 1'b1) begin
        flight.push_back('{data: desc_data, accept: cycle});
        model.result_data.delete(int'(desc_data[318:303]));
        model.accepted++;
      end

      // Result hold while stalled
      if (res_stalled && (res_valid !== 1'b1 || res_data !== res_held))
        fail("result changed or withdrawn before it was taken");
      res_stalled <= res_valid === 1'b1 && res_ready !== 1'b1;
      res_held    <= res_data;

      // Returned results
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        model.returned++;
        if (flight.size() == 0) begin
          fail($sformatf("result %h with no packet in flight", res_data));
        end else begin
          head = flight.pop_front();
          if (res_data[128 +: 16] !== head.data[318:303])
            fail($sformatf("result tag %h, packet tag %h: lost or reordered result",
                           res_data[128 +: 16], head.data[318:303]));
          if (res_data[159] !== 1'b0) fail("reserved flag bit set");
          model.process(head.data, head.accept, cycle, 1, res_data, produced);
          model.result_data[int'(head.data[318:303])]   = res_data;
          model.result_accept[int'(head.data[318:303])] = head.accept;
          model.result_cycle[int'(head.data[318:303])]  = cycle;
          if (cycle - head.accept > model.latency_max) model.latency_max = cycle - head.accept;
          model.latency_sum += cycle - head.accept;
          model.latency_count++;
        end
      end
    end
    model.in_flight = flight.size();
  end

endmodule
