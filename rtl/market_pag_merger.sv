// Tile merger

module market_pag_merger #(
  parameter int W = 8,
  parameter int DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  // bank schedule
  input  logic            reserved,
  input  logic            hold_next,

  // tile to sort
  input  logic            start,
  input  logic [1:0]      start_source,
  input  logic [1:0]      start_target,
  input  logic [5:0]      start_rows,
  output logic            busy,
  output logic            done,
  output logic [1:0]      result,
  output logic [1:0]      spare,

  // bank read requests
  output logic [7:0]      read_valid,
  output logic [8*7-1:0]  read_address,
  output logic [7:0]      read_pad,
  output logic [7:0]      read_side,

  // read words back from the bank ports
  input  logic [7:0]      push_valid,
  input  logic [7:0]      push_side,
  input  logic [8*64-1:0] push_data,

  // output rows
  output logic            write_valid,
  output logic [6:0]      write_address,
  output logic            write_high,
  output logic [W*64-1:0] write_words
);

  localparam int LOGW = (W == 8) ? 3 : 2;
  localparam int PASSES = 8 - LOGW;
  localparam int UNITS = 256 / W;
  localparam int PAIR_BITS = 7 - LOGW;
  localparam int META = 9;
  localparam int KEY = PAIR_BITS + 65;

  logic       finishing;
  logic [2:0] pass;
  logic [1:0] source;
  logic [1:0] target;
  logic [5:0] rows;
  logic [5:0] units;
  logic [6:0] written [2];
  logic       init;
  logic       queue_init;
  logic       queue_restart;
  logic       pass_init;
  logic       last_unit_next;
  logic       advance;
  logic       advance_next;
  logic       last_unit;
  logic       pass_end;
  logic [2:0] new_pass;

  // queue signals, indexed by lane
  logic [W-1:0]         a_request;
  logic [W-1:0]         a_high;
  logic [6:0]           a_address [W];
  logic [W-1:0]         a_pad;
  logic [2:0]           a_credit [W];
  logic [W-1:0]         a_grant;
  logic [W-1:0]         a_push;
  logic [63:0]          a_push_data [W];
  logic [KEY-1:0]       a_head [W];
  logic [W-1:0]         a_head_valid;
  logic [KEY-1:0]       a_second [W];
  logic [W-1:0]         a_second_valid;
  logic [KEY-1:0]       a_source [W];
  logic [W-1:0]         a_source_valid;
  logic [W-1:0]         a_pop;
  logic [W-1:0]         b_request;
  logic [W-1:0]         b_high;
  logic [6:0]           b_address [W];
  logic [W-1:0]         b_pad;
  logic [2:0]           b_credit [W];
  logic [W-1:0]         b_grant;
  logic [W-1:0]         b_push;
  logic [63:0]          b_push_data [W];
  logic [KEY-1:0]       b_head [W];
  logic [W-1:0]         b_head_valid;
  logic [KEY-1:0]       b_second [W];
  logic [W-1:0]         b_second_valid;
  logic [KEY-1:0]       b_source [W];
  logic [W-1:0]         b_source_valid;
  logic [W-1:0]         b_pop;

  // bank grants
  logic [7:0] bank_grant_a;
  logic [7:0] bank_grant_b;

  // compare registers, indexed by the lane of run A
  logic [W-1:0]    a_after_b;
  logic [W-1:0]    a_after_b_next;
  logic [W-1:0]    compared_next;

  // choice register
  logic [W*64-1:0] chosen;
  logic [W*64-1:0] chosen_next;
  logic            chosen_valid;
  logic [META-1:0] chosen_meta;
  logic            chosen_clk;
  logic [META-1:0] out_meta;
  logic            partial_busy;

  // Decide the advance a cycle ahead, from the state that the next cycle
  // will hold, so that the loop and the queue pops start from flip-flops.
  assign advance_next = busy && !finishing && !start && !pass_end && !queue_restart && !hold_next && &compared_next;

  // The queues take a pass start from flip-flops: on time at the end of a
  // pass, decided with the advance, and a cycle late at the start of a tile,
  // when the loop waits that cycle while the queues still hold the last tile.
  assign last_unit_next = advance ? units == 6'(UNITS - 2) : last_unit;
  assign queue_init = queue_restart || pass_init;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
      pass_init <= 1'b0;
      queue_restart <= 1'b0;
      a_pop <= '0;
      b_pop <= '0;
    end else begin
      advance <= advance_next;
      pass_init <= advance_next && last_unit_next && pass != 3'(PASSES - 1);
      queue_restart <= start;
      for (int i = 0; i < W; i++) begin
        a_pop[i] <= advance_next && !a_after_b_next[i];
        b_pop[W-1-i] <= advance_next && a_after_b_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (pass_init == (init && !start));
    end
  end

  // pass sequence
  assign last_unit = units == 6'(UNITS - 1);
  assign pass_end = advance && last_unit;
  assign init = start || (pass_end && pass != 3'(PASSES - 1));
  assign new_pass = start ? 3'd0 : pass + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      units <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      finishing <= 1'b0;
      units <= 6'd0;
    end else begin
      if (advance) begin
        units <= last_unit ? 6'd0 : units + 6'd1;
      end
      if (pass_end && pass == 3'(PASSES - 1)) begin
        finishing <= 1'b1;
      end
      if (done) begin
        busy <= 1'b0;
        finishing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass <= 3'd0;
      source <= start_source;
      target <= start_target;
      rows <= start_rows;
    end else if (init) begin
      pass <= new_pass;
      source <= target;
      target <= source;
    end
  end

  // The tile is sorted once its last row has left for the write register.
  assign done = finishing && !chosen_valid && !partial_busy;
  assign result = target;
  assign spare = source;

  // A pass starts its reads while the previous pass drains, so each queue
  // holds a read until the unit that it needs has been written.
  always_ff @(posedge clk) begin
    if (rst) begin
      written[0] <= 7'd0;
      written[1] <= 7'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (init && new_pass[0] == p[0]) begin
          written[p] <= 7'd0;
        end else if (write_valid && out_meta[8] == p[0]) begin
          written[p] <= written[p] + 7'd1;
        end
      end
    end
  end

  // queues and comparators
  for (genvar i = 0; i < W; i++) begin : g_lane
    logic  now_after;
    logic  after_a;
    logic  after_b;
    logic  after_a_source;
    logic  after_b_source;
    logic  next_after_a;
    logic  next_after_b;
    logic  next_valid_a;
    logic  next_valid_b;
    logic  take_a;

    market_pag_merge_queue #(
      .W      (W),
      .DEPTH  (DEPTH),
      .LANE   (i),
      .SIDE_B (1'b0)
    ) u_queue_a (
      .clk             (clk),
      .rst             (rst),
      .test_enable     (test_enable),
      .init            (queue_init),
      .restart         (queue_restart),
      .source          (source),
      .rows            (rows),
      .written         (written[~pass[0]]),
      .request         (a_request[i]),
      .request_high    (a_high[i]),
      .request_address (a_address[i]),
      .request_pad     (a_pad[i]),
      .request_credit  (a_credit[i]),
      .grant           (a_grant[i]),
      .push            (a_push[i]),
      .push_data       (a_push_data[i]),
      .head            (a_head[i]),
      .head_valid      (a_head_valid[i]),
      .second          (a_second[i]),
      .second_valid    (a_second_valid[i]),
      .source_key      (a_source[i]),
      .source_valid    (a_source_valid[i]),
      .pop             (a_pop[i])
    );

    market_pag_merge_queue #(
      .W      (W),
      .DEPTH  (DEPTH),
      .LANE   (i),
      .SIDE_B (1'b1)
    ) u_queue_b (
      .clk             (clk),
      .rst             (rst),
      .test_enable     (test_enable),
      .init            (queue_init),
      .restart         (queue_restart),
      .source          (source),
      .rows            (rows),
      .written         (written[~pass[0]]),
      .request         (b_request[i]),
      .request_high    (b_high[i]),
      .request_address (b_address[i]),
      .request_pad     (b_pad[i]),
      .request_credit  (b_credit[i]),
      .grant           (b_grant[i]),
      .push            (b_push[i]),
      .push_data       (b_push_data[i]),
      .head            (b_head[i]),
      .head_valid      (b_head_valid[i]),
      .second          (b_second[i]),
      .second_valid    (b_second_valid[i]),
      .source_key      (b_source[i]),
      .source_valid    (b_source_valid[i]),
      .pop             (b_pop[i])
    );

    // Lane i meets run B in lane W-1-i, and A wins a tie. An ended run has
    // its key's top bit set, so it never wins against a word.
    // The loop holds no compare: each cycle compares the heads and, for
    // either choice, the pair of heads that the choice leaves, and the choice
    // only selects which result the compare register keeps.
    market_pag_compare #(
      .WIDTH (KEY)
    ) u_compare_now (
      .a         (a_head[i]),
      .b         (b_head[W-1-i]),
      .a_greater (now_after)
    );

    market_pag_compare #(
      .WIDTH (KEY)
    ) u_compare_after_a (
      .a         (a_second[i]),
      .b         (b_head[W-1-i]),
      .a_greater (after_a)
    );

    market_pag_compare #(
      .WIDTH (KEY)
    ) u_compare_after_b (
      .a         (a_head[i]),
      .b         (b_second[W-1-i]),
      .a_greater (after_b)
    );

    // A run whose second register is empty passes its refill word straight
    // to the head, so that word is compared as well.
    market_pag_compare #(
      .WIDTH (KEY)
    ) u_compare_after_a_source (
      .a         (a_source[i]),
      .b         (b_head[W-1-i]),
      .a_greater (after_a_source)
    );

    market_pag_compare #(
      .WIDTH (KEY)
    ) u_compare_after_b_source (
      .a         (a_head[i]),
      .b         (b_source[W-1-i]),
      .a_greater (after_b_source)
    );

    assign next_after_a = a_second_valid[i] ? after_a : after_a_source;
    assign next_after_b = b_second_valid[W-1-i] ? after_b : after_b_source;
    assign next_valid_a = a_second_valid[i] || a_source_valid[i];
    assign next_valid_b = b_second_valid[W-1-i] || b_source_valid[W-1-i];

    // An empty head takes its refill word while the loop waits, so the
    // result follows the heads as they will be.
    always_comb begin
      if (advance) begin
        compared_next[i] = take_a ? next_valid_a : next_valid_b;
      end else if (a_head_valid[i] || b_head_valid[W-1-i]) begin
        compared_next[i] = (a_head_valid[i] || a_source_valid[i])
                        && (b_head_valid[W-1-i] || b_source_valid[W-1-i]);
      end else begin
        compared_next[i] = 1'b0;
      end
    end

    // A result is kept only when the registers that it compared become the heads.
    always_comb begin
      if (advance) begin
        a_after_b_next[i] = take_a ? next_after_a : next_after_b;
      end else if (!a_head_valid[i]) begin
        a_after_b_next[i] = after_a_source;
      end else if (!b_head_valid[W-1-i]) begin
        a_after_b_next[i] = after_b_source;
      end else begin
        a_after_b_next[i] = now_after;
      end
    end

    always_ff @(posedge clk) begin
      a_after_b[i] <= a_after_b_next[i];
    end

    assign take_a = !a_after_b[i];
    assign chosen_next[64*i +: 64] = take_a ? a_head[i][63:0] : b_head[W-1-i][63:0];

    // grants and refill, from bank i at W = 8 and banks i and i + 4 at W = 4
    if (W == 8) begin : g_one_bank
      assign a_grant[i] = bank_grant_a[i];
      assign b_grant[i] = bank_grant_b[i];
      assign a_push[i] = push_valid[i] && !push_side[i];
      assign b_push[i] = push_valid[i] && push_side[i];
      assign a_push_data[i] = push_data[64*i +: 64];
      assign b_push_data[i] = push_data[64*i +: 64];
    end else begin : g_two_banks
      logic  a_low;
      logic  b_low;

      assign a_grant[i] = bank_grant_a[i] || bank_grant_a[i+4];
      assign b_grant[i] = bank_grant_b[i] || bank_grant_b[i+4];
      assign a_low = push_valid[i] && !push_side[i];
      assign b_low = push_valid[i] && push_side[i];
      assign a_push[i] = a_low || (push_valid[i+4] && !push_side[i+4]);
      assign b_push[i] = b_low || (push_valid[i+4] && push_side[i+4]);
      assign a_push_data[i] = a_low ? push_data[64*i +: 64] : push_data[64*(i+4) +: 64];
      assign b_push_data[i] = b_low ? push_data[64*i +: 64] : push_data[64*(i+4) +: 64];
    end
  end

  // Each bank serves the two queues of its lane, the emptier one first.
  // No read is granted in the reserved cycle, which belongs to the reducer.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int LANE = b % W;
    logic  want_a;
    logic  want_b;
    logic  pick_a;

    assign want_a = a_request[LANE] && (W == 8 || a_high[LANE] == b[2]);
    assign want_b = b_request[LANE] && (W == 8 || b_high[LANE] == b[2]);
    assign pick_a = want_a && (!want_b || a_credit[LANE] <= b_credit[LANE]);
    assign bank_grant_a[b] = !reserved && pick_a;
    assign bank_grant_b[b] = !reserved && want_b && !pick_a;
    assign read_valid[b] = bank_grant_a[b] || bank_grant_b[b];
    assign read_side[b] = !pick_a;
    assign read_address[7*b +: 7] = pick_a ? a_address[LANE] : b_address[LANE];
    assign read_pad[b] = pick_a ? a_pad[LANE] : b_pad[LANE];
  end

  // choice register
  market_pag_clock_gate u_chosen_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    chosen <= chosen_next;
    chosen_meta <= {pass[0], target, units};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= advance;
    end
  end

  // output row sort
  market_pag_partial_merger #(
    .W    (W),
    .META (META)
  ) u_partial (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (chosen_valid),
    .in_words    (chosen),
    .in_meta     (chosen_meta),
    .busy        (partial_busy),
    .out_valid   (write_valid),
    .out_words   (write_words),
    .out_meta    (out_meta)
  );

  // At W = 4 a unit is half a row.
  if (W == 8) begin : g_full_rows
    assign write_address = {out_meta[7:6], out_meta[4:0]};
    assign write_high = 1'b0;
  end else begin : g_half_rows
    assign write_address = {out_meta[7:6], out_meta[5:1]};
    assign write_high = out_meta[0];
  end

endmodule
