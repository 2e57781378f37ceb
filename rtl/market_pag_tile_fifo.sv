// Tile order queue

module market_pag_tile_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [10:0] push_tile,
  input  logic        pop,
  output logic        not_empty,
  output logic [10:0] head_tile
);

  // Four regions bound the tiles in flight, so four entries never overflow.
  logic [10:0] entry [4];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;

  assign not_empty = count != 3'd0;
  assign head_tile = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && push && !pop) begin
      assert (count != 3'd4);
    end
  end

endmodule
