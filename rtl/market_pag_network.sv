// Sort-merge network

module market_pag_network #(
  parameter int W = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  // lane words
  input  logic            lw_valid,
  output logic            lw_ready,
  input  logic            lw_word_valid,
  input  logic            lw_close,
  input  logic [63:0]     lw_word,
  input  logic [2:0]      lw_shift,

  // tile banks
  output logic [7:0]      bank_rd_en,
  output logic [8*7-1:0]  bank_rd_addr,
  input  logic [8*64-1:0] bank_rd_data,
  output logic [7:0]      bank_wr_en,
  output logic [8*7-1:0]  bank_wr_addr,
  output logic [8*64-1:0] bank_wr_data,

  // rows to the reducer
  output logic            rr_valid,
  input  logic            rr_space,
  output logic [511:0]    rr_row,
  output logic [2:0]      rr_shift,
  output logic            rr_last
);

  // fill to sorter
  logic         tile_open;
  logic         sorter_load;
  logic [511:0] sorter_load_row;
  logic         sorter_load_last;
  logic         sorter_load_marker;
  logic [2:0]   sorter_load_shift;
  logic         sorter_mark_last;
  logic         sorter_busy;
  logic         row_valid;
  logic [511:0] row;
  logic         row_last;
  logic         row_marker;
  logic [2:0]   row_shift;
  logic         row_take;

  // schedule
  logic       reserved;
  logic       hold_next;
  logic       fill_write;
  logic [6:0] fill_address;
  logic       merge_start;
  logic [1:0] merge_source;
  logic [1:0] merge_target;
  logic [5:0] merge_rows;
  logic       merge_busy;
  logic       merge_done;
  logic [1:0] merge_result;
  logic [1:0] merge_spare;
  logic       reduce_read;
  logic [6:0] reduce_address;
  logic       reduce_last;
  logic [2:0] reduce_shift;

  // merger to bank ports
  logic [7:0]      merge_read;
  logic [8*7-1:0]  merge_read_address;
  logic [7:0]      merge_read_pad;
  logic [7:0]      merge_read_side;
  logic [7:0]      push_valid;
  logic [7:0]      push_side;
  logic [8*64-1:0] push_data;
  logic            merge_write;
  logic [6:0]      merge_write_address;
  logic            merge_write_high;
  logic [W*64-1:0] merge_write_words;

  market_pag_fill u_fill (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .lw_valid      (lw_valid),
    .lw_ready      (lw_ready),
    .lw_word_valid (lw_word_valid),
    .lw_close      (lw_close),
    .lw_word       (lw_word),
    .lw_shift      (lw_shift),
    .sorter_busy   (sorter_busy),
    .sorter_take   (row_take),
    .load          (sorter_load),
    .load_row      (sorter_load_row),
    .load_last     (sorter_load_last),
    .load_marker   (sorter_load_marker),
    .load_shift    (sorter_load_shift),
    .mark_last     (sorter_mark_last),
    .tile_open     (tile_open)
  );

  market_pag_sorter #(
    .W (W)
  ) u_sorter (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .load        (sorter_load),
    .load_row    (sorter_load_row),
    .load_last   (sorter_load_last),
    .load_marker (sorter_load_marker),
    .load_shift  (sorter_load_shift),
    .mark_last   (sorter_mark_last),
    .busy        (sorter_busy),
    .row_valid   (row_valid),
    .row         (row),
    .row_last    (row_last),
    .row_marker  (row_marker),
    .row_shift   (row_shift),
    .take        (row_take)
  );

  market_pag_sched #(
    .W (W)
  ) u_sched (
    .clk            (clk),
    .rst            (rst),
    .reserved       (reserved),
    .hold_next      (hold_next),
    .tile_open      (tile_open),
    .row_busy       (sorter_busy),
    .row_valid      (row_valid),
    .row_last       (row_last),
    .row_marker     (row_marker),
    .row_shift      (row_shift),
    .row_take       (row_take),
    .fill_write     (fill_write),
    .fill_address   (fill_address),
    .merge_start    (merge_start),
    .merge_source   (merge_source),
    .merge_target   (merge_target),
    .merge_rows     (merge_rows),
    .merge_busy     (merge_busy),
    .merge_done     (merge_done),
    .merge_result   (merge_result),
    .merge_spare    (merge_spare),
    .rr_space       (rr_space),
    .reduce_read    (reduce_read),
    .reduce_address (reduce_address),
    .reduce_last    (reduce_last),
    .reduce_shift   (reduce_shift)
  );

  market_pag_merger #(
    .W (W)
  ) u_merger (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .reserved      (reserved),
    .hold_next     (hold_next),
    .start         (merge_start),
    .start_source  (merge_source),
    .start_target  (merge_target),
    .start_rows    (merge_rows),
    .busy          (merge_busy),
    .done          (merge_done),
    .result        (merge_result),
    .spare         (merge_spare),
    .read_valid    (merge_read),
    .read_address  (merge_read_address),
    .read_pad      (merge_read_pad),
    .read_side     (merge_read_side),
    .push_valid    (push_valid),
    .push_side     (push_side),
    .push_data     (push_data),
    .write_valid   (merge_write),
    .write_address (merge_write_address),
    .write_high    (merge_write_high),
    .write_words   (merge_write_words)
  );

  market_pag_bank_ports #(
    .W (W)
  ) u_ports (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (test_enable),
    .merge_read          (merge_read),
    .merge_read_address  (merge_read_address),
    .merge_read_pad      (merge_read_pad),
    .merge_read_side     (merge_read_side),
    .reduce_read         (reduce_read),
    .reduce_address      (reduce_address),
    .reduce_last         (reduce_last),
    .reduce_shift        (reduce_shift),
    .fill_write          (fill_write),
    .fill_address        (fill_address),
    .fill_row            (row),
    .merge_write         (merge_write),
    .merge_write_address (merge_write_address),
    .merge_write_high    (merge_write_high),
    .merge_write_words   (merge_write_words),
    .bank_rd_en          (bank_rd_en),
    .bank_rd_addr        (bank_rd_addr),
    .bank_rd_data        (bank_rd_data),
    .bank_wr_en          (bank_wr_en),
    .bank_wr_addr        (bank_wr_addr),
    .bank_wr_data        (bank_wr_data),
    .push_valid          (push_valid),
    .push_side           (push_side),
    .push_data           (push_data),
    .rr_valid            (rr_valid),
    .rr_row              (rr_row),
    .rr_shift            (rr_shift),
    .rr_last             (rr_last)
  );

endmodule
