// ============================================================================
// l4lb_top_dispatch.sv : hash stage registers, dispatch and credits
// ============================================================================

module l4lb_top_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Ingress register
  input  logic         packet_valid,
  input  logic [322:0] packet,
  output logic         packet_take,

  // Hash stages
  output logic         hash_stage1_load,
  output logic         hash_stage2_load,
  output logic [131:0] tuple_low,
  input  logic [31:0]  crc_a,
  input  logic [31:0]  crc_b,

  // Dispatch conditions
  input  logic [3:0]   req_ready,
  input  logic         lkp_ready,
  input  logic         cfg_idle,
  input  logic         pipe_empty,
  input  logic         result_taken,

  // Bank requests
  output logic [3:0]   req_valid,
  output logic         req_kind,
  output logic [7:0]   req_set,
  output logic [23:0]  req_digest,
  output logic [2:0]   req_addr,

  // Pool request
  output logic         lkp_valid,
  output logic [3:0]   lkp_kind,
  output logic [6:0]   lkp_vip,
  output logic [13:0]  lkp_index0,
  output logic [13:0]  lkp_index1,
  output logic [13:0]  lkp_index2,
  output logic [15:0]  lkp_hash16,
  output logic [31:0]  cfg_arg_a,
  output logic [31:0]  cfg_arg_b,
  output logic [127:0] cfg_data,

  // Slot context
  output logic         slot_lookup,
  output logic         slot_status,
  output logic [15:0]  slot_tag,
  output logic [3:0]   slot_bank,

  // Aging period write
  output logic         aging_set,
  output logic [23:0]  aging_period
);

  // Results the FIFO holds, its output register included
  localparam int RESULT_SLOTS = 16;

  // Cycles after a MEMBER_WRITE's dispatch edge that the next one is held
  localparam int MEMBER_GAP   = 8;

  // Hash stage 1 register
  logic         stage1_valid;
  logic [191:0] stage1_words;
  logic [6:0]   stage1_vip;
  logic [15:0]  stage1_tag;
  logic [3:0]   stage1_kind;
  logic         stage1_lookup;
  logic         stage1_lookup_next;
  logic         stage1_status;
  logic         stage1_status_next;
  logic         stage1_state_change;
  logic         stage1_state_change_next;
  logic         stage1_aging_set;
  logic         stage1_aging_set_next;
  logic         stage1_member_write;
  logic         stage1_member_write_next;
  logic         stage1_load;
  logic         stage1_clk;

  // Dispatch register
  logic         dispatch_valid;
  logic [191:0] dispatch_words;
  logic [6:0]   dispatch_vip;
  logic [15:0]  dispatch_tag;
  logic [3:0]   dispatch_kind;
  logic         dispatch_lookup;
  logic         dispatch_status;
  logic         dispatch_state_change;
  logic         dispatch_aging_set;
  logic         dispatch_member_write;
  logic         dispatch_load;
  logic         dispatch_clk;

  // Dispatch decision
  logic [1:0]   bank_index;
  logic         uses_bank;
  logic         bank_ready;
  logic         state_ok;
  logic         member_ok;
  logic         fire;

  // Member write spacing
  logic [3:0]   member_wait;

  // Credits
  logic [4:0]   credit_used;
  logic [4:0]   credit_used_next;
  logic         credit_ok;

  // Stall chain
  assign dispatch_load    = ~dispatch_valid | fire;
  assign stage1_load      = ~stage1_valid | dispatch_load;
  assign packet_take      = stage1_load;
  assign hash_stage1_load = stage1_load & packet_valid;
  assign hash_stage2_load = dispatch_load & stage1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      dispatch_valid <= 1'b0;
    end else begin
      if (stage1_load) begin
        stage1_valid <= packet_valid;
      end
      if (dispatch_load) begin
        dispatch_valid <= stage1_valid;
      end
    end
  end

  // Stage 1 fields
  l4lb_top_decode u_decode (
    .kind            (packet[322:319]),
    .is_lookup       (stage1_lookup_next),
    .is_status       (stage1_status_next),
    .is_state_change (stage1_state_change_next),
    .is_aging_set    (stage1_aging_set_next),
    .is_member_write (stage1_member_write_next)
  );

  l4lb_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (hash_stage1_load),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_words        <= packet[191:0];
    stage1_vip          <= packet[302:296];
    stage1_tag          <= packet[318:303];
    stage1_kind         <= packet[322:319];
    stage1_lookup       <= stage1_lookup_next;
    stage1_status       <= stage1_status_next;
    stage1_state_change <= stage1_state_change_next;
    stage1_aging_set    <= stage1_aging_set_next;
    stage1_member_write <= stage1_member_write_next;
  end

  assign tuple_low = stage1_words[131:0];

  // Dispatch fields
  l4lb_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (hash_stage2_load),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_words        <= stage1_words;
    dispatch_vip          <= stage1_vip;
    dispatch_tag          <= stage1_tag;
    dispatch_kind         <= stage1_kind;
    dispatch_lookup       <= stage1_lookup;
    dispatch_status       <= stage1_status;
    dispatch_state_change <= stage1_state_change;
    dispatch_aging_set    <= stage1_aging_set;
    dispatch_member_write <= stage1_member_write;
  end

  // Dispatch decision
  assign bank_index = dispatch_lookup ? crc_a[1:0] : dispatch_words[129:128];
  assign uses_bank  = dispatch_lookup | dispatch_status;
  assign bank_ready = req_ready[bank_index];
  assign state_ok   = ~dispatch_state_change | (pipe_empty & cfg_idle);
  assign member_ok  = ~dispatch_member_write | (member_wait == 4'd0);
  assign fire       = dispatch_valid
                    & lkp_ready
                    & credit_ok
                    & (~uses_bank | bank_ready)
                    & state_ok
                    & member_ok;

  // Member write spacing
  // The pool keeps a MEMBER_WRITE's data in one register until its table
  // write at D+8, so the next MEMBER_WRITE waits at dispatch until D+9.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_wait <= 4'd0;
    end else if (fire & dispatch_member_write) begin
      member_wait <= 4'(MEMBER_GAP);
    end else if (member_wait != 4'd0) begin
      member_wait <= member_wait - 4'd1;
    end
  end

  // Credits
  // One credit per result slot, taken at dispatch and returned one cycle
  // after the result leaves, so a dispatched packet always finds a free row
  // at D+10. The late return costs no throughput, because only 12 credits
  // are out at one result per cycle.
  assign credit_used_next = credit_used + {4'd0, fire} - {4'd0, result_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= 5'd0;
      credit_ok   <= 1'b0;
    end else begin
      credit_used <= credit_used_next;
      credit_ok   <= (credit_used_next < 5'(RESULT_SLOTS));
    end
  end

  // Bank requests
  for (genvar i = 0; i < 4; i++) begin : g_req_valid
    assign req_valid[i] = fire & uses_bank & (bank_index == 2'(i));
  end

  assign req_kind   = dispatch_status;
  assign req_set    = crc_a[9:2];
  assign req_digest = crc_b[23:0];
  assign req_addr   = dispatch_words[138:136];

  // Pool request
  assign lkp_valid  = fire;
  assign lkp_kind   = dispatch_kind;
  assign lkp_vip    = dispatch_vip;
  assign lkp_index0 = crc_a[23:10];
  assign lkp_index1 = {crc_a[31:24], crc_b[29:24]};
  assign lkp_index2 = crc_a[13:0] ^ crc_b[31:18];
  assign lkp_hash16 = crc_a[31:16] ^ crc_b[15:0];
  assign cfg_data   = dispatch_words[127:0];
  assign cfg_arg_a  = dispatch_words[159:128];
  assign cfg_arg_b  = dispatch_words[191:160];

  // Slot context
  assign slot_lookup = dispatch_lookup;
  assign slot_status = dispatch_status;
  assign slot_tag    = dispatch_tag;
  assign slot_bank   = uses_bank ? (4'b0001 << bank_index) : 4'b0000;

  // Aging period write
  assign aging_set    = fire & dispatch_aging_set;
  assign aging_period = dispatch_words[151:128];

endmodule
