// Row sorter

module market_pag_sorter #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // row from the fill
  input  logic         load,
  input  logic [511:0] load_row,
  input  logic         load_last,
  input  logic         load_marker,
  input  logic [2:0]   load_shift,
  input  logic         mark_last,

  // sorted row to the bank write port
  output logic         busy,
  output logic         row_valid,
  output logic [511:0] row,
  output logic         row_last,
  output logic         row_marker,
  output logic [2:0]   row_shift,
  input  logic         take
);

  // One rank of four compare-exchange units on fixed neighboring pairs is
  // applied per cycle, six steps at W = 8 and three at W = 4 (two runs of
  // four side by side). Between steps the row is permuted by swapping index
  // bit 0 with bit 1 or bit 2, which brings the next rank's partners together.
  localparam int STEPS = (W == 8) ? 6 : 3;

  logic [2:0]   step;
  logic         sorting;
  logic         loading;
  logic         swap_far;
  logic [3:0]   descending;
  logic [2:0]   next_step;
  logic [63:0]  word [8];
  logic [511:0] next_row;
  logic         row_enable;
  logic         row_clk;
  logic [511:0] held;
  logic [3:0]   swap_low;
  logic [3:0]   swap_high;

  // index bits 0 and 2 swap after steps 2 and 4, bits 0 and 1 after the others
  function automatic bit far_after(input int s);
    return s == 2 || s == 4;
  endfunction

  // logical word index held at physical slot p before step s
  function automatic int logical_slot(input int s, input int p);
    int map [3];
    int moved;
    int index;
    map[0] = 0;
    map[1] = 1;
    map[2] = 2;
    for (int t = 0; t < s; t++) begin
      if (far_after(t)) begin
        moved = map[0];
        map[0] = map[2];
        map[2] = moved;
      end else begin
        moved = map[0];
        map[0] = map[1];
        map[1] = moved;
      end
    end
    index = 0;
    for (int b = 0; b < 3; b++) begin
      index = index + (((p >> b) & 1) << map[b]);
    end
    return index;
  endfunction

  // direction of the four units in each step
  function automatic logic [3:0] step_descending(input logic [2:0] s);
    logic [3:0] result;
    int         block;
    block = (s == 3'd0) ? 2 : (s <= 3'd2) ? 4 : 8;
    for (int c = 0; c < 4; c++) begin
      result[c] = ((logical_slot(int'(s), 2 * c) & block) != 0) && (block < W);
    end
    return result;
  endfunction

  for (genvar p = 0; p < 8; p++) begin : g_word
    assign word[p] = held[64*p +: 64];
  end

  // compare-exchange units
  // Each unit compares both ways round, one result for the slots that keep
  // its low word and one for those that keep its high word, which halves
  // the load on each result. Equal words may swap in either, which leaves
  // the row unchanged.
  for (genvar c = 0; c < 4; c++) begin : g_unit
    logic  low_greater;
    logic  high_greater;

    market_pag_compare #(
      .WIDTH (64)
    ) u_compare_low (
      .a         (word[2*c]),
      .b         (word[2*c+1]),
      .a_greater (low_greater)
    );

    market_pag_compare #(
      .WIDTH (64)
    ) u_compare_high (
      .a         (word[2*c+1]),
      .b         (word[2*c]),
      .a_greater (high_greater)
    );

    assign swap_low[c] = low_greater ^ descending[c];
    assign swap_high[c] = !high_greater ^ descending[c];
  end

  // Each slot takes its word through the index bit swap and the load select
  // first, so the late compare result drives only the last mux. The row is
  // loaded only while the sorter is idle, so a flop selects the load and the
  // late load strobe drives nothing but the row clock gate. The select flop,
  // loading, is the inverse of sorting and kept apart from it, so that its
  // 512 loads do not slow the handshake.
  for (genvar p = 0; p < 8; p++) begin : g_slot
    localparam int NEAR = (p & 4) | ((p & 1) << 1) | ((p >> 1) & 1);
    localparam int FAR = (p & 2) | ((p & 1) << 2) | ((p >> 2) & 1);
    logic [63:0] keep_word;
    logic [63:0] swap_word;
    logic [63:0] base_word;
    logic        near_swap;
    logic        far_swap;
    logic        take_swap;

    assign keep_word = swap_far ? word[FAR] : word[NEAR];
    assign swap_word = swap_far ? word[FAR ^ 1] : word[NEAR ^ 1];
    assign base_word = loading ? load_row[64*p +: 64] : keep_word;
    assign near_swap = (NEAR % 2 == 0) ? swap_low[NEAR / 2] : swap_high[NEAR / 2];
    assign far_swap = (FAR % 2 == 0) ? swap_low[FAR / 2] : swap_high[FAR / 2];
    assign take_swap = !loading && (swap_far ? far_swap : near_swap);
    assign next_row[64*p +: 64] = take_swap ? swap_word : base_word;
  end

  // sorted row in word order
  for (genvar x = 0; x < 8; x++) begin : g_out
    localparam int SLOT = (logical_slot(STEPS, 0) == x) ? 0 : (logical_slot(STEPS, 1) == x) ? 1
                        : (logical_slot(STEPS, 2) == x) ? 2 : (logical_slot(STEPS, 3) == x) ? 3
                        : (logical_slot(STEPS, 4) == x) ? 4 : (logical_slot(STEPS, 5) == x) ? 5
                        : (logical_slot(STEPS, 6) == x) ? 6 : 7;
    assign row[64*x +: 64] = held[64*SLOT +: 64];
  end

  // step control
  assign next_step = load ? 3'd0 : step + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      sorting <= 1'b0;
      loading <= 1'b1;
      step <= 3'd0;
      swap_far <= 1'b0;
      descending <= 4'b0000;
      row_last <= 1'b0;
      row_marker <= 1'b0;
    end else begin
      if (load || sorting) begin
        step <= next_step;
        swap_far <= far_after(int'(next_step));
        descending <= step_descending(next_step);
      end
      if (load) begin
        busy <= 1'b1;
        sorting <= 1'b1;
        loading <= 1'b0;
        row_last <= load_last;
        row_marker <= load_marker;
      end else begin
        if (take) begin
          busy <= 1'b0;
        end
        if (sorting && step == 3'(STEPS - 1)) begin
          sorting <= 1'b0;
          loading <= 1'b1;
        end
        if (mark_last) begin
          row_last <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      row_shift <= load_shift;
    end
  end

  assign row_valid = busy && !sorting;

  // row register
  assign row_enable = load || sorting;

  market_pag_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    held <= next_row;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load && sorting));
    end
  end

endmodule
