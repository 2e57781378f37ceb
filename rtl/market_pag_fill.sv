// Tile fill

module market_pag_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // lane words
  input  logic         lw_valid,
  output logic         lw_ready,
  input  logic         lw_word_valid,
  input  logic         lw_close,
  input  logic [63:0]  lw_word,
  input  logic [2:0]   lw_shift,

  // row sorter
  input  logic         sorter_busy,
  input  logic         sorter_take,
  output logic         load,
  output logic [511:0] load_row,
  output logic         load_last,
  output logic         load_marker,
  output logic [2:0]   load_shift,
  output logic         mark_last,

  output logic         tile_open
);

  localparam logic [63:0] PAD = 64'h8000_0000_0000_0000;

  logic [6:0][63:0] assembly;
  logic [2:0]       count;
  logic [7:0]       tile_words;
  logic [2:0]       tile_shift;
  logic             fire;
  logic             sorter_free;
  logic             close_now;
  logic             close_partial;
  logic             close_full;
  logic [2:0]       count_after_close;
  logic             opens_tile;
  logic             row_full;
  logic             tile_full;
  logic             needs_sorter;
  logic [511:0]     padded_row;
  logic [511:0]     full_row;

  // beat decode
  assign sorter_free = !sorter_busy || sorter_take;
  assign close_now = lw_close && tile_open;
  assign close_partial = close_now && count != 3'd0;
  assign close_full = close_now && count == 3'd0;
  assign count_after_close = lw_close ? 3'd0 : count;
  assign opens_tile = lw_word_valid && !(tile_open && !lw_close);
  assign row_full = lw_word_valid && count_after_close == 3'd7;
  assign tile_full = row_full && tile_words == 8'd255;

  // A partial row needs the sorter at once; the last of eight words goes
  // straight into the sorter with the seven held here.
  assign needs_sorter = close_partial || row_full;
  assign lw_ready = !rst && (!needs_sorter || sorter_free);
  assign fire = lw_valid && lw_ready;

  // rows handed to the sorter
  for (genvar w = 0; w < 8; w++) begin : g_row
    if (w < 7) begin : g_held
      assign padded_row[64*w +: 64] = (3'(w) < count) ? assembly[w] : PAD;
      assign full_row[64*w +: 64] = assembly[w];
    end else begin : g_last
      assign padded_row[64*w +: 64] = PAD;
      assign full_row[64*w +: 64] = lw_word;
    end
  end

  // A close with no held words ends the tile on its last row: the row still
  // in the sorter is marked, or else an empty marker row carries the close.
  always_comb begin
    load = 1'b0;
    load_row = full_row;
    load_last = 1'b0;
    load_marker = 1'b0;
    load_shift = tile_shift;
    mark_last = 1'b0;
    if (fire) begin
      if (close_partial) begin
        load = 1'b1;
        load_row = padded_row;
        load_last = 1'b1;
      end else if (close_full) begin
        if (sorter_busy && !sorter_take) begin
          mark_last = 1'b1;
        end else begin
          load = 1'b1;
          load_last = 1'b1;
          load_marker = 1'b1;
        end
      end else if (row_full) begin
        load = 1'b1;
        load_last = tile_full;
      end
    end
  end

  // tile state
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      tile_open <= 1'b0;
      tile_words <= 8'd0;
    end else if (fire) begin
      if (lw_word_valid) begin
        count <= count_after_close + 3'd1;
        tile_words <= opens_tile ? 8'd1 : tile_words + 8'd1;
        tile_open <= !tile_full;
      end else if (lw_close) begin
        count <= 3'd0;
        tile_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire && opens_tile) begin
      tile_shift <= lw_shift;
    end
  end

  // held words, one gated register each
  for (genvar w = 0; w < 7; w++) begin : g_slot
    logic  slot_enable;
    logic  slot_clk;

    assign slot_enable = fire && lw_word_valid && count_after_close == 3'(w);

    market_pag_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      assembly[w] <= lw_word;
    end
  end

endmodule
