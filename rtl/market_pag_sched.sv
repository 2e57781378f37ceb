// Tile scheduler

module market_pag_sched #(
  parameter int W = 8
) (
  input  logic       clk,
  input  logic       rst,

  // bank schedule
  output logic       reserved,
  output logic       hold_next,

  // fill
  input  logic       tile_open,
  input  logic       row_busy,
  input  logic       row_valid,
  input  logic       row_last,
  input  logic       row_marker,
  input  logic [2:0] row_shift,
  output logic       row_take,
  output logic       fill_write,
  output logic [6:0] fill_address,

  // merger
  output logic       merge_start,
  output logic [1:0] merge_source,
  output logic [1:0] merge_target,
  output logic [5:0] merge_rows,
  input  logic       merge_busy,
  input  logic       merge_done,
  input  logic [1:0] merge_result,
  input  logic [1:0] merge_spare,

  // reducer
  input  logic       rr_space,
  output logic       reduce_read,
  output logic [6:0] reduce_address,
  output logic       reduce_last,
  output logic [2:0] reduce_shift
);

  // The merger's row reaches the write register log2(W) + 2 cycles after
  // its choice, so the loop holds that many cycles ahead of the fill's write.
  localparam logic [2:0] HOLD_PHASE = (W == 8) ? 3'd4 : 3'd5;

  logic [2:0]  phase;
  logic [3:0]  free;
  logic [1:0]  fill_region;
  logic        fill_valid;
  logic [4:0]  fill_row;
  logic        fill_need;
  logic        fill_close;
  logic [5:0]  close_rows;
  logic [2:0]  sort_shift;
  logic [5:0]  sort_rows;
  logic        sort_not_empty;
  logic [10:0] sort_head;
  logic        reduce_not_empty;
  logic [10:0] reduce_head;
  logic        reduce_active;
  logic [1:0]  reduce_region;
  logic [4:0]  reduce_row;
  logic [5:0]  reduce_rows;
  logic        reduce_pop;
  logic [3:0]  free_after_start;
  logic [1:0]  fill_pick;
  logic [2:0]  free_count;
  logic        sort_waiting;
  logic        fill_allocate;
  logic [3:0]  free_set;
  logic [3:0]  free_clear;

  function automatic logic [1:0] lowest(input logic [3:0] mask);
    casez (mask)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // phase of the eight-cycle schedule
  // Decode the reserved cycle a cycle early and the hold two cycles early,
  // since the bank grants take the first late in the cycle and the merger
  // registers its advance from the second.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
      reserved <= 1'b1;
      hold_next <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      reserved <= phase == 3'd7;
      hold_next <= phase + 3'd2 == HOLD_PHASE;
    end
  end

  // fill row writes in the reserved cycle
  assign row_take = reserved && row_valid && (row_marker || fill_valid);
  assign fill_write = row_take && !row_marker;
  assign fill_address = {fill_region, fill_row};
  assign fill_close = row_take && row_last;
  assign close_rows = row_marker ? {1'b0, fill_row} : {1'b0, fill_row} + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_row <= 5'd0;
    end else if (fill_close) begin
      fill_row <= 5'd0;
    end else if (fill_write) begin
      fill_row <= fill_row + 5'd1;
    end
  end

  // closed tiles in order
  market_pag_tile_fifo u_sort_order (
    .clk       (clk),
    .rst       (rst),
    .push      (fill_close),
    .push_tile ({fill_region, close_rows, row_shift}),
    .pop       (merge_start),
    .not_empty (sort_not_empty),
    .head_tile (sort_head)
  );

  // A closed tile takes the lowest free region as its second one.
  assign merge_start = !merge_busy && sort_not_empty && free != 4'b0000;
  assign merge_source = sort_head[10:9];
  assign merge_rows = sort_head[8:3];
  assign merge_target = lowest(free);
  assign free_after_start = merge_start ? free & ~(4'b0001 << merge_target) : free;

  always_ff @(posedge clk) begin
    if (merge_start) begin
      sort_rows <= sort_head[8:3];
      sort_shift <= sort_head[2:0];
    end
  end

  // The fill never takes the last free region while a closed tile waits.
  assign fill_need = tile_open || (row_busy && !row_marker);
  assign free_count = 3'(free_after_start[0]) + 3'(free_after_start[1])
                    + 3'(free_after_start[2]) + 3'(free_after_start[3]);
  assign sort_waiting = (sort_not_empty && !merge_start) || fill_close;
  assign fill_allocate = !fill_valid && fill_need && free_count != 3'd0
                      && (!sort_waiting || free_count >= 3'd2);
  assign fill_pick = lowest(free_after_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (fill_close) begin
      fill_valid <= 1'b0;
    end else if (fill_allocate) begin
      fill_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_allocate) begin
      fill_region <= fill_pick;
    end
  end

  // sorted tiles in order
  market_pag_tile_fifo u_reduce_order (
    .clk       (clk),
    .rst       (rst),
    .push      (merge_done),
    .push_tile ({merge_result, sort_rows, sort_shift}),
    .pop       (reduce_pop),
    .not_empty (reduce_not_empty),
    .head_tile (reduce_head)
  );

  // reducer rows, one per reserved cycle with space
  assign reduce_pop = !reduce_active && reduce_not_empty;
  assign reduce_read = reserved && reduce_active && rr_space;
  assign reduce_address = {reduce_region, reduce_row};
  assign reduce_last = {1'b0, reduce_row} == reduce_rows - 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_active <= 1'b0;
    end else if (reduce_pop) begin
      reduce_active <= 1'b1;
    end else if (reduce_read && reduce_last) begin
      reduce_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_pop) begin
      reduce_region <= reduce_head[10:9];
      reduce_rows <= reduce_head[8:3];
      reduce_shift <= reduce_head[2:0];
      reduce_row <= 5'd0;
    end else if (reduce_read) begin
      reduce_row <= reduce_row + 5'd1;
    end
  end

  // region states
  assign free_clear = (merge_start ? 4'b0001 << merge_target : 4'b0000)
                    | (fill_allocate ? 4'b0001 << fill_pick : 4'b0000);
  assign free_set = (merge_done ? 4'b0001 << merge_spare : 4'b0000)
                  | (reduce_read && reduce_last ? 4'b0001 << reduce_region : 4'b0000);

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 4'b1111;
    end else begin
      free <= (free & ~free_clear) | free_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((free_set & ~free) == free_set);
      assert ((free_clear & free) == free_clear);
    end
  end

endmodule
