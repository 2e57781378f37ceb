// Network unit testbench

module tb_network;

  parameter int W = 8;

  localparam logic [63:0] PAD = 64'h8000_0000_0000_0000;
  localparam int RATE_TILES = 24;
  localparam int RANDOM_TILES = 80;
  localparam int STALL_TILES = 12;
  localparam int STALL_CYCLES = 6000;

  typedef struct {
    int          gap;
    bit          close;
    bit          word_valid;
    logic [63:0] word;
    logic [2:0]  shift;
    int          phase;
  } beat_t;

  typedef struct {
    logic [63:0] words [$];
    logic [2:0]  shift;
  } tile_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // lane side
  logic        lw_valid = 1'b0;
  logic        lw_ready;
  logic        lw_word_valid = 1'b0;
  logic        lw_close = 1'b0;
  logic [63:0] lw_word = '0;
  logic [2:0]  lw_shift = '0;

  // banks
  logic [7:0]      bank_rd_en;
  logic [8*7-1:0]  bank_rd_addr;
  logic [8*64-1:0] bank_rd_data;
  logic [7:0]      bank_wr_en;
  logic [8*7-1:0]  bank_wr_addr;
  logic [8*64-1:0] bank_wr_data;

  // reducer side
  logic         rr_valid;
  logic         rr_space = 1'b1;
  logic [511:0] rr_row;
  logic [2:0]   rr_shift;
  logic         rr_last;

  always #500 clk = ~clk;

  market_pag_network #(
    .W (W)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .lw_valid      (lw_valid),
    .lw_ready      (lw_ready),
    .lw_word_valid (lw_word_valid),
    .lw_close      (lw_close),
    .lw_word       (lw_word),
    .lw_shift      (lw_shift),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .rr_valid      (rr_valid),
    .rr_space      (rr_space),
    .rr_row        (rr_row),
    .rr_shift      (rr_shift),
    .rr_last       (rr_last)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    market_pag_bank u_bank (
      .clk     (clk),
      .rst     (rst),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (bank_rd_addr[7*b +: 7]),
      .rd_data (bank_rd_data[64*b +: 64]),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (bank_wr_addr[7*b +: 7]),
      .wr_data (bank_wr_data[64*b +: 64])
    );
  end

  beat_t plan [$];
  tile_t expected [$];
  tile_t open_tile;
  bit    tile_is_open = 1'b0;
  int    errors = 0;
  int    tiles_checked = 0;
  int    partial_tiles = 0;
  int    empty_closes = 0;
  longint cycle = 0;
  int    seed;

  // random words, with runs of equal keys in some tiles and ordered tiles in others
  logic [63:0] ramp = '0;

  function automatic logic [63:0] random_word(input int kind);
    logic [63:0] value;
    value = {$urandom, $urandom};
    value[63] = 1'b0;
    if (kind == 1) begin
      value = {1'b0, 60'($urandom_range(0, 15)), 3'b000};
    end else if (kind == 2) begin
      value = {1'b0, 4'($urandom_range(0, 3)), 59'h0} | 64'($urandom_range(0, 3));
    end else if (kind == 3) begin
      value = {1'b0, {63{1'b1}}} - 64'($urandom_range(0, 1));
    end else if (kind == 4) begin
      ramp = ramp + 64'($urandom_range(0, 1000));
      value = {1'b0, ramp[62:0]};
    end else if (kind == 5) begin
      ramp = ramp - 64'($urandom_range(0, 1000));
      value = {1'b0, ramp[62:0]};
    end
    return value;
  endfunction

  task automatic add_tile(input int size, input int kind, input int gap_chance, input int phase,
                          input bit close_first);
    logic [2:0] shift;
    beat_t      beat;
    shift = 3'($urandom_range(2, 6));
    for (int k = 0; k < size; k++) begin
      beat.gap = ($urandom_range(0, 99) < gap_chance) ? $urandom_range(1, 12) : 0;
      beat.close = close_first && k == 0;
      beat.word_valid = 1'b1;
      beat.word = random_word(kind);
      beat.shift = (k == 0) ? shift : 3'($urandom_range(0, 7));
      beat.phase = phase;
      plan.push_back(beat);
    end
  endtask

  task automatic add_close(input int phase);
    beat_t beat;
    beat.gap = $urandom_range(0, 3);
    beat.close = 1'b1;
    beat.word_valid = 1'b0;
    beat.word = '0;
    beat.shift = '0;
    beat.phase = phase;
    plan.push_back(beat);
  endtask

  // test plan
  initial begin
    int size;
    int choice;
    bit close_next;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // sustained full tiles
    ramp = 64'h4000_0000_0000_0000;
    for (int t = 0; t < RATE_TILES; t++) begin
      add_tile(256, (t % 4 < 2) ? t % 4 : t % 4 + 2, 0, 0, 1'b0);
    end

    // empty closes: after a full tile, after whole rows, twice in a row
    add_close(1);
    add_close(1);
    add_tile(8, 0, 0, 1, 1'b0);
    add_close(1);
    add_close(1);
    add_tile(16, 0, 0, 1, 1'b0);
    add_close(1);
    add_tile(1, 0, 0, 1, 1'b0);
    add_close(1);
    add_tile(256, 3, 0, 1, 1'b0);
    add_close(1);
    add_tile(24, 2, 0, 1, 1'b0);
    add_tile(3, 2, 0, 1, 1'b1);
    add_close(1);

    // random sizes and closes, random output space
    close_next = 1'b0;
    for (int t = 0; t < RANDOM_TILES; t++) begin
      choice = $urandom_range(0, 9);
      size = (choice == 0) ? 256 : (choice == 1) ? 8 * $urandom_range(1, 31)
           : (choice == 2) ? 255 : (choice == 3) ? $urandom_range(1, 9) : $urandom_range(1, 256);
      add_tile(size, $urandom_range(0, 5), 20, 2, close_next);
      close_next = 1'b0;
      choice = $urandom_range(0, 3);
      if (choice == 0) begin
        add_close(2);
      end else if (choice == 1) begin
        add_close(2);
        add_close(2);
      end else if (choice == 2) begin
        close_next = 1'b1;
      end
    end
    add_close(2);

    // long output stall while full tiles keep coming
    for (int t = 0; t < STALL_TILES; t++) begin
      add_tile(256, 0, 0, 3, 1'b0);
    end
    add_tile(100, 0, 0, 3, 1'b0);
    add_close(3);
    $display("plan: %0d beats", plan.size());
  end

  // lane driver and tile model
  bit     offering = 1'b0;
  int     phase = 0;
  longint stall_start = -1;
  longint words_accepted = 0;
  longint rate_first_cycle = 0;
  longint rate_last_cycle = 0;
  longint rate_first_word = 4 * 256;
  longint rate_last_word = 20 * 256;
  bit     plan_done = 1'b0;
  int     reset_left = 16;
  int     random_beats = 0;
  int     resets_in_traffic = 0;
  localparam int RESET_BEAT = 3000;

  task automatic finish_tile;
    expected.push_back(open_tile);
    if (open_tile.words.size() < 256) begin
      partial_tiles++;
    end
    open_tile.words.delete();
    tile_is_open = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // reset of 16 cycles at the start and once in mid-traffic
    if (reset_left > 0) begin
      reset_left--;
      rst <= 1'b1;
    end else begin
      rst <= 1'b0;
    end

    // Reset discards every tile in flight, so the model starts afresh.
    if (rst) begin
      if (lw_ready) begin
        $display("ERROR cycle %0d: lane word taken in reset", cycle);
        errors++;
      end
      expected.delete();
      open_tile.words.delete();
      tile_is_open = 1'b0;
    end else begin
      if (lw_valid && lw_ready) begin
        if (phase == 2) begin
          random_beats++;
          if (random_beats == RESET_BEAT) begin
            reset_left = 16;
            resets_in_traffic++;
            $display("cycle %0d: reset in mid-traffic", cycle);
          end
        end
        if (lw_close) begin
          if (tile_is_open) begin
            finish_tile();
          end else begin
            empty_closes++;
          end
        end
        if (lw_word_valid) begin
          if (!tile_is_open) begin
            tile_is_open = 1'b1;
            open_tile.shift = lw_shift;
          end
          open_tile.words.push_back(lw_word);
          words_accepted++;
          if (words_accepted == rate_first_word) begin
            rate_first_cycle = cycle;
          end
          if (words_accepted == rate_last_word) begin
            rate_last_cycle = cycle;
          end
          if (open_tile.words.size() == 256) begin
            finish_tile();
          end
        end
        void'(plan.pop_front());
        offering = 1'b0;
      end

      // next beat, after its idle gap
      if (!offering && plan.size() != 0) begin
        if (plan[0].gap > 0) begin
          plan[0].gap--;
          lw_valid <= 1'b0;
        end else begin
          offering = 1'b1;
          phase = plan[0].phase;
          lw_valid <= 1'b1;
          lw_close <= plan[0].close;
          lw_word_valid <= plan[0].word_valid;
          lw_word <= plan[0].word;
          lw_shift <= plan[0].shift;
        end
      end else if (!offering) begin
        lw_valid <= 1'b0;
        plan_done = 1'b1;
      end

      // output space
      if (phase == 3 && stall_start < 0) begin
        stall_start = cycle;
        $display("cycle %0d: reducer stall of %0d cycles begins", cycle, STALL_CYCLES);
      end
      if (phase == 0 || phase == 1) begin
        rr_space <= 1'b1;
      end else if (phase == 2) begin
        rr_space <= $urandom_range(0, 9) < 6;
      end else if (cycle - stall_start < STALL_CYCLES) begin
        rr_space <= 1'b0;
      end else begin
        if (cycle - stall_start == STALL_CYCLES) begin
          $display("cycle %0d: reducer stall ends with %0d closed tiles waiting", cycle, expected.size());
        end
        rr_space <= 1'b1;
      end
    end
  end

  // reducer side checks
  logic [63:0] received [$];
  logic [2:0]  received_shift;
  int          rows_received = 0;
  longint      last_row_cycle = -100;
  logic [3:0]  space_history = '0;

  task automatic check_tile;
    tile_t       want;
    logic [63:0] sorted_words [$];
    int          real_count;
    int          bad;
    bad = 0;
    if (expected.size() == 0) begin
      $display("ERROR cycle %0d: tile received with none expected", cycle);
      errors++;
      return;
    end
    want = expected.pop_front();
    sorted_words = want.words;
    sorted_words.sort();
    real_count = 0;
    for (int k = 0; k < received.size(); k++) begin
      if (received[k][63]) begin
        if (received[k] != PAD) begin
          bad = 1;
        end
      end else begin
        if (k != real_count) begin
          bad = 1;
        end
        real_count++;
      end
    end
    if (real_count != sorted_words.size()) begin
      bad = 1;
    end
    for (int k = 0; k < real_count && k < sorted_words.size(); k++) begin
      if (received[k] != sorted_words[k]) begin
        bad = 1;
      end
    end
    if (rows_received != (sorted_words.size() + 7) / 8) begin
      bad = 1;
    end
    if (received_shift != want.shift) begin
      bad = 1;
    end
    if (bad != 0) begin
      $display("ERROR cycle %0d: tile %0d of %0d words: %0d rows, %0d real words, shift %0d want %0d",
               cycle, tiles_checked, sorted_words.size(), rows_received, real_count,
               received_shift, want.shift);
      errors++;
    end
    tiles_checked++;
    if (tiles_checked % 20 == 0) begin
      $display("cycle %0d: %0d tiles checked", cycle, tiles_checked);
    end
    received.delete();
    rows_received = 0;
  endtask

  bit rst_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      if (rr_valid && rst_seen) begin
        $display("ERROR cycle %0d: row sent in reset", cycle);
        errors++;
      end
      rst_seen = 1'b1;
      received.delete();
      rows_received = 0;
      space_history <= '0;
    end else begin
      rst_seen = 1'b0;
      space_history <= {space_history[2:0], rr_space};
      if (rr_valid) begin
        if (space_history == 4'b0000) begin
          $display("ERROR cycle %0d: row without space", cycle);
          errors++;
        end
        if (cycle - last_row_cycle < 8) begin
          $display("ERROR cycle %0d: rows closer than eight cycles", cycle);
          errors++;
        end
        if (rows_received != 0 && rr_shift != received_shift) begin
          $display("ERROR cycle %0d: shift changed within a tile", cycle);
          errors++;
        end
        last_row_cycle = cycle;
        received_shift = rr_shift;
        for (int k = 0; k < 8; k++) begin
          received.push_back(rr_row[64*k +: 64]);
        end
        rows_received++;
        if (rr_last) begin
          check_tile();
        end
      end
    end
  end

  // sort time per tile
  longint sort_begin = 0;
  longint sort_cycles [$];

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.merge_start) begin
        sort_begin = cycle;
      end
      if (dut.merge_done) begin
        sort_cycles.push_back(cycle - sort_begin + 1);
      end
    end
  end

  // end of test
  initial begin
    longint limit;
    longint total;
    longint longest;
    wait (!rst);
    wait (plan_done);
    limit = cycle + 20000;
    while (expected.size() != 0 || tile_is_open || rr_valid) begin
      @(posedge clk);
      if (cycle > limit) begin
        $display("ERROR: %0d tiles never left", expected.size());
        errors++;
        break;
      end
    end
    repeat (50) @(posedge clk);
    total = 0;
    longest = 0;
    for (int k = 4; k < RATE_TILES - 2; k++) begin
      total += sort_cycles[k];
      if (sort_cycles[k] > longest) begin
        longest = sort_cycles[k];
      end
    end
    $display("W = %0d, seed %0d", W, seed);
    $display("tiles checked %0d, partial %0d, empty closes %0d, resets in traffic %0d",
             tiles_checked, partial_tiles, empty_closes, resets_in_traffic);
    $display("sort cycles per tile, sustained run: mean %0.1f, max %0d",
             real'(total) / (RATE_TILES - 6), longest);
    $display("words accepted per cycle, tiles 4 to 20: %0.3f",
             real'(rate_last_word - rate_first_word) / real'(rate_last_cycle - rate_first_cycle));
    if (errors == 0 && tiles_checked > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
