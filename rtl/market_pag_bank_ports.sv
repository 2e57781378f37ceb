// Tile bank ports

module market_pag_bank_ports #(
  parameter int W = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  // merger reads
  input  logic [7:0]      merge_read,
  input  logic [8*7-1:0]  merge_read_address,
  input  logic [7:0]      merge_read_pad,
  input  logic [7:0]      merge_read_side,

  // reducer reads
  input  logic            reduce_read,
  input  logic [6:0]      reduce_address,
  input  logic            reduce_last,
  input  logic [2:0]      reduce_shift,

  // fill writes
  input  logic            fill_write,
  input  logic [6:0]      fill_address,
  input  logic [511:0]    fill_row,

  // merger writes
  input  logic            merge_write,
  input  logic [6:0]      merge_write_address,
  input  logic            merge_write_high,
  input  logic [W*64-1:0] merge_write_words,

  // banks
  output logic [7:0]      bank_rd_en,
  output logic [8*7-1:0]  bank_rd_addr,
  input  logic [8*64-1:0] bank_rd_data,
  output logic [7:0]      bank_wr_en,
  output logic [8*7-1:0]  bank_wr_addr,
  output logic [8*64-1:0] bank_wr_data,

  // words back to the merger
  output logic [7:0]      push_valid,
  output logic [7:0]      push_side,
  output logic [8*64-1:0] push_data,

  // rows to the reducer
  output logic            rr_valid,
  output logic [511:0]    rr_row,
  output logic [2:0]      rr_shift,
  output logic            rr_last
);

  localparam logic [63:0] PAD = 64'h8000_0000_0000_0000;

  // reducer row tags
  logic       reduce_issued;
  logic       reduce_reading;
  logic [1:0] tag_last;
  logic [5:0] tag_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_issued <= 1'b0;
      reduce_reading <= 1'b0;
      rr_valid <= 1'b0;
    end else begin
      reduce_issued <= reduce_read;
      reduce_reading <= reduce_issued;
      rr_valid <= reduce_reading;
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[0], reduce_last};
    tag_shift <= {tag_shift[2:0], reduce_shift};
    rr_last <= tag_last[1];
    rr_shift <= tag_shift[5:3];
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        merge_issued;
    logic        merge_reading;
    logic        side_issued;
    logic        side_reading;
    logic        pad_issued;
    logic        pad_reading;
    logic        pad_held;
    logic        data_loading;
    logic        data_clk;
    logic [63:0] data;
    logic        write_merge;
    logic        write_any;
    logic        write_clk;

    // read request register
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_rd_en[b] <= 1'b0;
        data_loading <= 1'b0;
        merge_issued <= 1'b0;
        merge_reading <= 1'b0;
        push_valid[b] <= 1'b0;
      end else begin
        bank_rd_en[b] <= (merge_read[b] && !merge_read_pad[b]) || reduce_read;
        data_loading <= bank_rd_en[b];
        merge_issued <= merge_read[b];
        merge_reading <= merge_issued;
        push_valid[b] <= merge_reading;
      end
    end

    always_ff @(posedge clk) begin
      bank_rd_addr[7*b +: 7] <= reduce_read ? reduce_address : merge_read_address[7*b +: 7];
      side_issued <= merge_read_side[b];
      side_reading <= side_issued;
      push_side[b] <= side_reading;
      pad_issued <= merge_read_pad[b];
      pad_reading <= pad_issued;
      pad_held <= pad_reading;
    end

    // read data register, loaded the cycle after the bank's read edge
    market_pag_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_loading),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= bank_rd_data[64*b +: 64];
    end

    // Rows past the tile's last written row are read as pad words.
    assign push_data[64*b +: 64] = pad_held ? PAD : data;
    assign rr_row[64*b +: 64] = data;

    // write register, selected by the merger's flop since the fill's
    // strobe comes late through the schedule
    if (W == 8) begin : g_full
      assign write_merge = merge_write;
    end else begin : g_half
      assign write_merge = merge_write && merge_write_high == b[2];
    end
    assign write_any = fill_write || write_merge;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_wr_en[b] <= 1'b0;
      end else begin
        bank_wr_en[b] <= write_any;
      end
    end

    market_pag_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_any),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      bank_wr_addr[7*b +: 7] <= merge_write ? merge_write_address : fill_address;
      bank_wr_data[64*b +: 64] <= merge_write ? merge_write_words[64*(b % W) +: 64] : fill_row[64*b +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fill_write && merge_write));
      assert (!(reduce_read && merge_read != 8'd0));
    end
  end

endmodule
