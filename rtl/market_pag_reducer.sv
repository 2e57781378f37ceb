// Voxel reducer

module market_pag_reducer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         rr_valid,
  output logic         rr_space,
  input  logic [511:0] rr_row,
  input  logic [2:0]   rr_shift,
  input  logic         rr_last,
  output logic         vb_valid,
  input  logic         vb_ready,
  output logic [125:0] vb_data,
  output logic         vb_last
);

  localparam int Shifts = 5;
  localparam int MinShift = 2;
  localparam int FieldBits = 102;

  // Pipeline advance
  logic advance;

  // Row buffers
  logic [1:0]   row_full;
  logic         write_select;
  logic         read_select;
  logic [2:0]   word_index;
  logic [15:0]  word_pick;
  logic [63:3]  picked_word;
  logic         end_pending;
  logic         next_first;
  logic [511:0] row_words [2];
  logic [2:0]   row_shift [2];
  logic         row_last [2];
  logic         issue_word;
  logic         issue_end;
  logic         row_done;

  // Word stage
  logic              word_valid;
  logic              word_end;
  logic              word_first;
  logic [63:3]       word;
  logic [Shifts-1:0] word_shift;
  logic              word_clk;

  // Field stage
  logic                 field_valid;
  logic                 field_end;
  logic                 field_first;
  logic                 field_pad;
  logic                 field_same;
  logic [FieldBits-1:0] field_voxel;
  logic [15:0]          field_channel;
  logic [63:21]         previous_key;
  logic [63:21]         key_mask;
  logic                 key_equal;
  logic [FieldBits-1:0] case_voxel [Shifts];
  logic [FieldBits-1:0] extracted_voxel;
  logic [3:0]           extracted_age;
  logic                 field_clk;

  // Run stage
  logic                 run_valid;
  logic [FieldBits-1:0] run_voxel;
  logic [15:0]          run_mask;
  logic [7:0]           run_count;
  logic                 run_start;
  logic                 run_step;
  logic                 emit;
  logic                 run_start_clk;
  logic                 run_step_clk;
  logic                 out_clk;

  // Move every stage together when the output can take a beat
  assign advance = ~vb_valid | vb_ready;

  // Accept a row into the free buffer
  // The network issues at most one row per eight cycles with a latency of at
  // most four, so a free buffer seen by its read is still free when the row lands.
  assign rr_space = ~(row_full[0] & row_full[1]);

  for (genvar b = 0; b < 2; b++) begin : g_row
    logic         row_enable;
    logic         row_clk;
    logic [511:0] words;
    logic [2:0]   shift;
    logic         last;

    assign row_enable = rr_valid & (write_select == 1'(b));

    market_pag_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      words <= rr_row;
      shift <= rr_shift;
      last <= rr_last;
    end

    assign row_words[b] = words;
    assign row_shift[b] = shift;
    assign row_last[b] = last;
  end

  // Issue one word per cycle
  // The first word of the next tile closes the last run of a tile. Only when no
  // row is waiting does an end token close it, so a tile costs no extra cycle.
  assign issue_word = advance & row_full[read_select];
  assign issue_end = advance & end_pending & ~row_full[read_select];
  assign row_done = issue_word & (word_index == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_full <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
      word_index <= 3'd0;
      word_pick <= 16'd1;
      end_pending <= 1'b0;
      next_first <= 1'b1;
    end else begin
      if (rr_valid) begin
        row_full[write_select] <= 1'b1;
        write_select <= ~write_select;
      end
      if (row_done) begin
        row_full[read_select] <= 1'b0;
        read_select <= ~read_select;
      end
      if (issue_word) begin
        word_index <= word_index + 3'd1;
        word_pick <= {word_pick[14:0], word_pick[15]};
      end
      if (row_done)
        end_pending <= row_last[read_select];
      else if (issue_word || issue_end)
        end_pending <= 1'b0;
      if (row_done)
        next_first <= row_last[read_select];
      else if (issue_word)
        next_first <= 1'b0;
    end
  end

  // Check the network's side of the row channel
  always_ff @(posedge clk) begin
    if (!rst && rr_valid) begin
      assert (rr_space);
      assert (rr_shift >= 3'(MinShift) && rr_shift <= 3'(MinShift + Shifts - 1));
    end
  end

  // Select the word
  // A one-hot ring that follows read_select and word_index drives the select,
  // because a binary index would load each of its bits with a thousand inputs.
  always_comb begin
    picked_word = '0;
    for (int i = 0; i < 16; i++) begin
      if (word_pick[i])
        picked_word = picked_word | row_words[i / 8][64 * (i % 8) + 3 +: 61];
    end
  end

  market_pag_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (issue_word),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= picked_word;
    word_first <= next_first;
    for (int c = 0; c < Shifts; c++)
      word_shift[c] <= (row_shift[read_select] == 3'(MinShift + c));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_end <= 1'b0;
    end else if (advance) begin
      word_valid <= issue_word | issue_end;
      word_end <= issue_end;
    end
  end

  // Extract the voxel fields for each shift
  // Each case is pure wiring, and the one-hot shift selects one of five.
  for (genvar c = 0; c < Shifts; c++) begin : g_shift
    localparam int S = MinShift + c;
    localparam int M = 16 - S;
    localparam int KeyBase = 15 + 3 * S;
    localparam int LowBase = 3;

    logic [2:0][13:0] key;
    logic [2:0][15:0] point;

    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic [M-1:0] coded;
      logic [S-1:0] low;

      assign coded = word[KeyBase + a * M +: M];
      assign low = word[LowBase + a * S +: S];
      assign key[a] = {{(15 - M){~coded[M-1]}}, coded[M-2:0]};
      assign point[a] = {~coded[M-1], coded[M-2:0], low};
    end

    assign case_voxel[c] = {word[11 + 3 * S +: 4], ~word[3 + 3 * S +: 8], point[2], point[1], point[0], key[2], key[1], key[0]};
  end

  always_comb begin
    extracted_voxel = '0;
    for (int c = 0; c < Shifts; c++) begin
      if (word_shift[c])
        extracted_voxel = extracted_voxel | case_voxel[c];
    end
  end

  assign extracted_age = extracted_voxel[FieldBits-1 -: 4];

  // Compare the key bits with the previous word
  always_comb begin
    for (int b = 21; b < 64; b++) begin
      key_mask[b] = 1'b0;
      for (int c = 0; c < Shifts; c++) begin
        if (word_shift[c] && b >= 15 + 3 * (MinShift + c))
          key_mask[b] = 1'b1;
      end
    end
  end

  assign key_equal = ~|((word[63:21] ^ previous_key) & key_mask);

  // Register the fields
  market_pag_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (advance & word_valid & ~word_end),
    .test_enable (test_enable),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_pad <= word[63];
    field_first <= word_first;
    field_same <= ~word_first & key_equal;
    field_voxel <= extracted_voxel;
    field_channel <= 16'(1) << extracted_age;
    previous_key <= word[63:21];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
      field_end <= 1'b0;
    end else if (advance) begin
      field_valid <= word_valid;
      field_end <= word_end;
    end
  end

  // Start, extend or close the run
  // A run closes at the next word of another key, at a pad word, at the first
  // word of the next tile (never the same key) or at the end token, so the
  // tile's last voxel is known when it is emitted.
  assign emit = advance & field_valid & run_valid & (field_end | field_pad | ~field_same);
  assign run_step = advance & field_valid & ~field_end & ~field_pad;
  assign run_start = run_step & ~(field_same & run_valid);

  always_ff @(posedge clk) begin
    if (rst)
      run_valid <= 1'b0;
    else if (advance && field_valid)
      run_valid <= ~field_end & ~field_pad;
  end

  market_pag_clock_gate u_run_start_gate (
    .clk         (clk),
    .enable      (run_start),
    .test_enable (test_enable),
    .gated_clk   (run_start_clk)
  );

  always_ff @(posedge run_start_clk) begin
    run_voxel <= field_voxel;
  end

  market_pag_clock_gate u_run_step_gate (
    .clk         (clk),
    .enable      (run_step),
    .test_enable (test_enable),
    .gated_clk   (run_step_clk)
  );

  always_ff @(posedge run_step_clk) begin
    if (run_start) begin
      run_mask <= field_channel;
      run_count <= 8'd1;
    end else begin
      run_mask <= run_mask | field_channel;
      if (run_count != 8'd255)
        run_count <= run_count + 8'd1;
    end
  end

  // Emit the closed run
  always_ff @(posedge clk) begin
    if (rst)
      vb_valid <= 1'b0;
    else if (advance)
      vb_valid <= emit;
  end

  market_pag_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    vb_data <= {run_count, run_mask, run_voxel};
    vb_last <= field_end | field_pad | field_first;
  end

endmodule
