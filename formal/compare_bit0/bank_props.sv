// Tile bank word bits

module compare_bit0_bank (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic [63:0] rd_data;

  market_pag_bank u_bank (
    .clk     (clk),
    .rst     (1'b0),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // cycles since the first reset cycle
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // read in the last cycle
  logic read_last = 1'b0;

  always_ff @(posedge clk) begin
    read_last <= rd_en;
  end

  // Take the rows as clean after the first reset cycle, since the macro has
  // no reset and its power-up contents are unknown.
  always_comb begin
    if (age == 2'd1) begin
      for (int r = 0; r < 128; r++) begin
        assume (u_bank.u_macro.mem[r][2:0] == 3'b000);
      end
    end
    if (age >= 2'd1 && wr_en) begin
      assume (wr_data[2:0] == 3'b000);
    end
  end

  // read data and every row
  logic rows_clean;

  always_comb begin
    rows_clean = 1'b1;
    for (int r = 0; r < 128; r++) begin
      rows_clean = rows_clean && u_bank.u_macro.mem[r][2:0] == 3'b000;
    end
  end

  // The read of the first reset cycle sees the power-up rows, so read data
  // counts from the second cycle on.
  always_comb begin
    if (age >= 2'd1) begin
      bank_row: assert (rows_clean);
    end
    if (age >= 2'd2 && read_last) begin
      bank_read: assert (rd_data[2:0] == 3'b000);
    end
  end

endmodule
