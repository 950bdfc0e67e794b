// ============================================================================
// l4lb_pool_member.sv : pool table, member selection and member table
// ============================================================================

module l4lb_pool_member (
  input  logic         clk,
  input  logic         reset_n,

  // Clear after reset
  input  logic         init_active,
  input  logic [7:0]   clear_row,

  // Pool table write, stage 3
  input  logic         table_write,
  input  logic [7:0]   table_write_row,
  input  logic [8:0]   table_write_base,
  input  logic [8:0]   table_write_count,

  // Lookup, stage 3
  input  logic         lookup_read,
  input  logic [7:0]   lookup_row,
  input  logic [15:0]  lookup_hash16,

  // Member write, stage 0, slot and data held to stage 8
  input  logic         member_write,
  input  logic [8:0]   member_write_slot,
  input  logic [127:0] member_write_data,

  // Result, stage 8
  output logic         backend_valid,
  output logic [127:0] backend_address
);

  // --------------------------------------------------------------------------
  // Pool table
  // --------------------------------------------------------------------------

  logic        table_enable;
  logic        table_macro_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;

  assign table_enable      = init_active | table_write | lookup_read;
  assign table_macro_write = init_active | table_write;
  assign table_address     = init_active ? clear_row
                           : table_write ? table_write_row
                           :               lookup_row;
  assign table_write_data  = init_active ? 32'd0
                           : {7'd0, table_write_count, 7'd0, table_write_base};

  l4lb_sram_256x32 u_pool_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_macro_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // --------------------------------------------------------------------------
  // Table read stages
  // --------------------------------------------------------------------------

  logic        table_read_valid;
  logic [15:0] table_read_hash16;
  logic        entry_valid;
  logic [8:0]  entry_base;
  logic [8:0]  entry_count;
  logic [15:0] entry_hash16;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_read_valid  <= 1'b0;
      table_read_hash16 <= '0;
      entry_valid       <= 1'b0;
      entry_base        <= '0;
      entry_count       <= '0;
      entry_hash16      <= '0;
    end else begin
      table_read_valid <= lookup_read & ~init_active & ~table_write;
      entry_valid      <= table_read_valid;
      if (lookup_read) begin
        table_read_hash16 <= lookup_hash16;
      end
      if (table_read_valid) begin
        entry_base   <= table_read_data[8:0];
        entry_count  <= table_read_data[24:16];
        entry_hash16 <= table_read_hash16;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Member selection
  // --------------------------------------------------------------------------

  logic       member_valid;
  logic [8:0] member_slot;

  l4lb_pool_member_index u_index (
    .clk          (clk),
    .reset_n      (reset_n),
    .select_valid (entry_valid),
    .base         (entry_base),
    .count        (entry_count),
    .hash16       (entry_hash16),
    .member_valid (member_valid),
    .member_slot  (member_slot)
  );

  // --------------------------------------------------------------------------
  // Member write slot
  // --------------------------------------------------------------------------

  logic [6:0] write_stage;
  logic       delayed_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_stage <= '0;
    end else begin
      write_stage <= {write_stage[5:0], member_write};
    end
  end

  assign delayed_write = write_stage[6];

  // One member write in flight. The check waits for the first reset, since a
  // random start state can hold a write in the slot.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  member_write_alone : assert property (
    @(posedge clk) disable iff (reset_seen !== 1'b1 || reset_n !== 1'b1)
    !member_write || (write_stage == '0)
  ) else $error("MEMBER_WRITE taken while another is in flight");

  // --------------------------------------------------------------------------
  // Member table
  // --------------------------------------------------------------------------

  // Slot bit 8 selects the macro. A write and a read never share a slot.
  logic [127:0] member_read_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_member
    logic       half_read;
    logic       half_write;
    logic [7:0] half_address;

    assign half_read    = member_valid & (member_slot[8] == 1'(half));
    assign half_write   = delayed_write & (member_write_slot[8] == 1'(half));
    assign half_address = delayed_write ? member_write_slot[7:0] : member_slot[7:0];

    l4lb_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (half_read | half_write),
      .write      (half_write),
      .address    (half_address),
      .write_data (member_write_data),
      .read_data  (member_read_data[half])
    );
  end

  logic select_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backend_valid <= 1'b0;
      select_high   <= 1'b0;
    end else begin
      backend_valid <= member_valid & ~delayed_write;
      select_high   <= member_slot[8];
    end
  end

  assign backend_address = select_high ? member_read_data[1] : member_read_data[0];

endmodule
