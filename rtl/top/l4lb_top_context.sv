// ============================================================================
// l4lb_top_context.sv : slot context from dispatch to result merge
// ============================================================================

module l4lb_top_context (
  input  logic        clk,
  input  logic        rst_n,

  // Dispatched slot, captured at D
  input  logic        slot_valid,
  input  logic        slot_lookup,
  input  logic        slot_status,
  input  logic [15:0] slot_tag,
  input  logic [3:0]  slot_bank,
  output logic        pipe_empty,

  // Response stage, slot captured at D+2
  output logic [3:0]  lookup_select,
  output logic [3:0]  status_select,
  input  logic        rsp_hit,
  input  logic        rsp_inserted,
  input  logic        rsp_refused,
  input  logic [31:0] rsp_stat_data,

  // Merge stage, slot captured at D+9
  output logic        merge_valid,
  output logic        merge_lookup,
  output logic        merge_status,
  output logic [15:0] merge_tag,
  output logic        merge_hit,
  output logic        merge_inserted,
  output logic        merge_refused,
  output logic [31:0] merge_stat_data
);

  // Stage k holds the slot from edge D+k, and the bank response joins at D+3
  localparam int STAGES         = 10;
  localparam int RESPONSE_STAGE = 3;

  logic [STAGES-1:0]              valid;
  logic [STAGES-1:0]              lookup;
  logic [STAGES-1:0]              status;
  logic [15:0]                    tag       [STAGES];
  logic [3:0]                     bank      [RESPONSE_STAGE];
  logic [STAGES-1:RESPONSE_STAGE] hit;
  logic [STAGES-1:RESPONSE_STAGE] inserted;
  logic [STAGES-1:RESPONSE_STAGE] refused;
  logic [31:0]                    stat_data [RESPONSE_STAGE:STAGES-1];

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], slot_valid};
    end
  end

  assign pipe_empty = ~|valid;

  // Slot fields
  always_ff @(posedge clk) begin
    lookup[0] <= slot_lookup;
    status[0] <= slot_status;
    tag[0]    <= slot_tag;
    bank[0]   <= slot_bank;
    for (int k = 1; k < STAGES; k++) begin
      lookup[k] <= lookup[k-1];
      status[k] <= status[k-1];
      tag[k]    <= tag[k-1];
    end
    for (int k = 1; k < RESPONSE_STAGE; k++) begin
      bank[k] <= bank[k-1];
    end
  end

  // Response select
  assign lookup_select = (valid[RESPONSE_STAGE-1] & lookup[RESPONSE_STAGE-1]) ? bank[RESPONSE_STAGE-1] : 4'b0000;
  assign status_select = (valid[RESPONSE_STAGE-1] & status[RESPONSE_STAGE-1]) ? bank[RESPONSE_STAGE-1] : 4'b0000;

  // Response fields
  always_ff @(posedge clk) begin
    hit[RESPONSE_STAGE]       <= rsp_hit;
    inserted[RESPONSE_STAGE]  <= rsp_inserted;
    refused[RESPONSE_STAGE]   <= rsp_refused;
    stat_data[RESPONSE_STAGE] <= rsp_stat_data;
    for (int k = RESPONSE_STAGE + 1; k < STAGES; k++) begin
      hit[k]       <= hit[k-1];
      inserted[k]  <= inserted[k-1];
      refused[k]   <= refused[k-1];
      stat_data[k] <= stat_data[k-1];
    end
  end

  // Merge stage
  assign merge_valid     = valid[STAGES-1];
  assign merge_lookup    = lookup[STAGES-1];
  assign merge_status    = status[STAGES-1];
  assign merge_tag       = tag[STAGES-1];
  assign merge_hit       = hit[STAGES-1];
  assign merge_inserted  = inserted[STAGES-1];
  assign merge_refused   = refused[STAGES-1];
  assign merge_stat_data = stat_data[STAGES-1];

endmodule
