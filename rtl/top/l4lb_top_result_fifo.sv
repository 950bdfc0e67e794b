// ============================================================================
// l4lb_top_result_fifo.sv : result FIFO and output register
// ============================================================================

module l4lb_top_result_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row_write,
  input  logic [159:0] row_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [159:0] res_data,
  output logic         result_taken
);

  // With the output register the FIFO holds 16 results
  localparam int ROWS = 15;

  logic [159:0]    row_value [ROWS];
  logic [ROWS-1:0] write_row;
  logic [ROWS-1:0] read_row;
  logic [ROWS-1:0] row_clk;
  logic [3:0]      count;
  logic            rows_empty;
  logic            output_free;
  logic            output_load;
  logic            output_clk;
  logic [159:0]    head;
  logic [159:0]    output_next;

  // Output register control
  // A result that finds the rows empty goes straight to the output register.
  // It is written to a row all the same and both pointers step, so that the
  // row gate enables do not depend on res_ready.
  assign rows_empty  = (count == 4'd0);
  assign output_free = ~res_valid | res_ready;
  assign output_load = output_free & (~rows_empty | row_write);

  // Pointers and count
  // Both pointers are one-hot, so a row gate enable is one AND and the
  // read side is an AND-OR tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row    <= {{(ROWS-1){1'b0}}, 1'b1};
      read_row     <= {{(ROWS-1){1'b0}}, 1'b1};
      count        <= 4'd0;
      res_valid    <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      if (row_write) begin
        write_row <= {write_row[ROWS-2:0], write_row[ROWS-1]};
      end
      if (output_load) begin
        read_row <= {read_row[ROWS-2:0], read_row[ROWS-1]};
      end
      if (row_write & ~output_load) begin
        count <= count + 4'd1;
      end else if (~row_write & output_load) begin
        count <= count - 4'd1;
      end
      res_valid    <= output_load | (res_valid & ~res_ready);
      result_taken <= res_valid & res_ready;
    end
  end

  // Rows
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    l4lb_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_write & write_row[i]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[i])
    );

    logic [159:0] row;

    always_ff @(posedge row_clk[i]) begin
      row <= row_data;
    end

    assign row_value[i] = row;
  end

  // Read side
  always_comb begin
    head = 160'd0;
    for (int i = 0; i < ROWS; i++) begin
      head = head | ({160{read_row[i]}} & row_value[i]);
    end
  end

  // Output register
  assign output_next = rows_empty ? row_data : head;

  l4lb_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= output_next;
  end

endmodule
