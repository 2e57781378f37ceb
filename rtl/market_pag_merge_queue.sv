// Merge queue of one lane and one run

module market_pag_merge_queue #(
  parameter int W = 8,
  parameter int DEPTH = 4,
  parameter int LANE = 0,
  parameter bit SIDE_B = 1'b0,
  parameter int PAIR_BITS = (W == 8) ? 4 : 5,
  parameter int KEY = PAIR_BITS + 65
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  // pass control
  input  logic                 init,
  input  logic                 restart,
  input  logic [1:0]           source,
  input  logic [5:0]           rows,
  input  logic [6:0]           written,

  // bank read request
  output logic                 request,
  output logic                 request_high,
  output logic [6:0]           request_address,
  output logic                 request_pad,
  output logic [2:0]           request_credit,
  input  logic                 grant,

  // refill
  input  logic                 push,
  input  logic [63:0]          push_data,

  // merge loop: keys are {ended, pair, word}
  output logic [KEY-1:0]       head,
  output logic                 head_valid,
  output logic [KEY-1:0]       second,
  output logic                 second_valid,
  output logic [KEY-1:0]       source_key,
  output logic                 source_valid,
  input  logic                 pop
);

  localparam int LOGW = (W == 8) ? 3 : 2;
  localparam int TOTAL = 128 / W;
  localparam int REST = DEPTH - 2;
  localparam int SLICES = 4;

  logic [REST-1:0][63:0] rest;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0]            next_read;
  logic                  next_not_empty;
  logic [REST-1:0]       read_select [SLICES];
  logic [SLICES-1:0]     push_select;
  logic [2:0]            rest_count;
  logic                  rest_not_empty;
  logic [5:0]            issued;
  logic [5:0]            taken;
  logic [2:0]            credit;
  logic [7:0]            run;
  logic [7:0]            next_run;
  logic [7:0]            address_position;
  logic [7:0]            stepped;
  logic                  wrap;
  logic [7:0]            next_address;
  logic                  issuing;
  logic                  check;
  logic                  granted;
  logic                  written_now;
  logic                  written_after;
  logic                  written_ok;

  // next word for the front registers
  logic                  source_ended;
  logic [PAIR_BITS-1:0]  pair;
  logic                  source_take;
  logic                  source_word_take;
  logic [63:0]           source_word;
  logic                  rest_push;
  logic                  rest_pop;
  logic                  head_load;
  logic                  second_load;
  logic [KEY-1:0]        head_next;
  logic                  head_clk;
  logic                  second_clk;

  // Each queue keeps its own run length and check flag, set at each pass
  // start, so that the pass count does not fan out to every queue.
  assign next_run = restart ? 8'(W) : run << 1;

  always_ff @(posedge clk) begin
    if (init) begin
      run <= next_run;
      check <= !restart;
    end
  end

  // Run A of a pair starts at a multiple of twice the run length and run B
  // one run length later, so the B address is the A position with that bit
  // set. Stepping by W and skipping the other run at the end of each run
  // gives the next address of either run.
  assign stepped = address_position + 8'(W);
  assign wrap = ((stepped & (run - 8'd1)) >> LOGW) == 8'd0;
  assign next_address = wrap ? stepped + run : stepped;

  always_ff @(posedge clk) begin
    if (init) begin
      address_position <= SIDE_B ? 8'(LANE) | next_run : 8'(LANE);
    end else if (grant) begin
      address_position <= next_address;
    end
  end

  // Check the written rows a cycle ahead, for the address as it is and as
  // a grant leaves it. The count only grows within a pass, so the stale
  // answer is safe; none is kept across a pass start.
  always_ff @(posedge clk) begin
    if (rst || init) begin
      granted <= 1'b0;
      written_now <= 1'b0;
      written_after <= 1'b0;
    end else begin
      granted <= grant;
      written_now <= (address_position >> LOGW) < {1'b0, written};
      written_after <= (next_address >> LOGW) < {1'b0, written};
    end
  end

  // request
  assign written_ok = !check || (granted ? written_after : written_now);
  assign request = issuing && credit != 3'(DEPTH) && written_ok;
  assign request_high = address_position[2];
  assign request_address = {source, address_position[7:3]};
  assign request_pad = {1'b0, address_position[7:3]} >= rows;
  assign request_credit = credit;

  // fetch state
  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 6'(TOTAL);
      issuing <= 1'b0;
      credit <= 3'd0;
    end else if (init) begin
      issued <= 6'd0;
      issuing <= 1'b1;
      credit <= 3'd0;
    end else begin
      if (grant) begin
        issued <= issued + 6'd1;
        issuing <= issued != 6'(TOTAL - 1);
      end
      credit <= credit + 3'(grant) - 3'(pop && !head[KEY-1]);
    end
  end

  // Words enter the front in run order, so the count of words taken gives
  // each word its pair index. Past the run's last word the source gives an
  // ended key, which sorts after every word.
  assign source_valid = rest_not_empty || push || source_ended;
  assign source_key = {source_ended, pair, source_word};

  // Select the refill word by flops, one per entry and one for the port,
  // since the word starts the compare path.
  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      source_word[16*j +: 16] = push_select[j] ? push_data[16*j +: 16] : 16'd0;
      for (int k = 0; k < REST; k++) begin
        source_word[16*j +: 16] = source_word[16*j +: 16] | (read_select[j][k] ? rest[k][16*j +: 16] : 16'd0);
      end
    end
  end

  // The pop only enables the clock gates: the head takes the second word,
  // or the source when the second register is empty.
  assign source_take = source_valid && (!head_valid || !second_valid || pop);
  assign source_word_take = source_take && !source_ended;
  assign head_load = (!head_valid || pop) && (second_valid || source_valid);
  assign head_next = second_valid ? second : source_key;
  assign second_load = source_valid && (second_valid ? pop : head_valid && !pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 6'(TOTAL);
      source_ended <= 1'b1;
      pair <= '0;
    end else if (init) begin
      taken <= 6'd0;
      source_ended <= 1'b0;
      pair <= '0;
    end else if (source_word_take) begin
      taken <= taken + 6'd1;
      source_ended <= taken == 6'(TOTAL - 1);
      if ((8'(taken + 6'd1) & ((run >> LOGW) - 8'd1)) == 8'd0) begin
        pair <= pair + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= second_valid || source_valid;
      end
      if (second_valid ? pop : head_valid && !pop) begin
        second_valid <= source_valid;
      end
    end
  end

  market_pag_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  market_pag_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= source_key;
  end

  // words waiting behind the front registers
  assign rest_push = push && !(source_word_take && !rest_not_empty);
  assign rest_pop = source_word_take && rest_not_empty;

  assign next_read = !rest_pop ? read_pointer : (read_pointer == 2'(REST - 1)) ? 2'd0 : read_pointer + 2'd1;
  assign next_not_empty = rest_count + 3'(rest_push) - 3'(rest_pop) != 3'd0;

  always_ff @(posedge clk) begin
    if (rst || init) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      rest_count <= 3'd0;
      rest_not_empty <= 1'b0;
    end else begin
      if (rest_push) begin
        write_pointer <= (write_pointer == 2'(REST - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      read_pointer <= next_read;
      rest_count <= rest_count + 3'(rest_push) - 3'(rest_pop);
      rest_not_empty <= next_not_empty;
    end
  end

  // Keep one copy of the selects for each quarter of the word, so that
  // synthesis does not merge the copies back into one heavily loaded flop.
  for (genvar j = 0; j < SLICES; j++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || init) begin
        read_select[j] <= '0;
        push_select[j] <= 1'b1;
      end else begin
        for (int k = 0; k < REST; k++) begin
          read_select[j][k] <= next_not_empty && next_read == 2'(k);
        end
        push_select[j] <= !next_not_empty;
      end
    end
  end

  // one gated register each
  for (genvar k = 0; k < REST; k++) begin : g_entry
    logic  entry_enable;
    logic  entry_clk;

    assign entry_enable = rest_push && write_pointer == 2'(k);

    market_pag_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      rest[k] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && !head_valid));
      assert (!(rest_push && rest_count == 3'(REST)));
      assert (!(push && source_ended));
    end
  end

endmodule
