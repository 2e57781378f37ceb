// Reducer unit testbench

module market_pag_reducer_tb;

  typedef struct {
    bit [63:0] word;
    int        key[3];
    int        point[3];
    int        age;
    int        intensity;
    bit        pad;
  } record_t;

  typedef struct {
    bit [511:0] row;
    bit [2:0]   shift;
    bit         last;
  } row_t;

  typedef struct {
    bit [125:0] data;
    bit         last;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rr_valid = 1'b0;
  logic         rr_space;
  logic [511:0] rr_row = '0;
  logic [2:0]   rr_shift = 3'd2;
  logic         rr_last = 1'b0;
  logic         vb_valid;
  logic         vb_ready = 1'b0;
  logic [125:0] vb_data;
  logic         vb_last;

  market_pag_reducer dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .rr_valid    (rr_valid),
    .rr_space    (rr_space),
    .rr_row      (rr_row),
    .rr_shift    (rr_shift),
    .rr_last     (rr_last),
    .vb_valid    (vb_valid),
    .vb_ready    (vb_ready),
    .vb_data     (vb_data),
    .vb_last     (vb_last)
  );

  always #0.5 clk = ~clk;

  // Test state
  row_t   rows[$];
  beat_t  expected[$];
  longint cycle = 0;
  int     errors = 0;
  int     beats_checked = 0;
  int     tiles_sent = 0;

  // Network model settings
  int     slot_phase = 3;
  int     slot_use_percent = 100;
  int     ready_percent = 100;
  int     flight = 0;
  int     flight_delay = 0;
  row_t   flight_row;
  int     delay;

  // Output checker state
  bit         held = 1'b0;
  bit [126:0] held_beat;
  longint     last_beat_cycle = 0;
  longint     tile_end_cycles[$];

  // Pack one point as a sort word
  function automatic bit [63:0] pack(int s, int key[3], int point[3], int age, int intensity);
    int m = 16 - s;
    bit [63:0] word = '0;
    for (int a = 0; a < 3; a++) begin
      word |= ((64'(key[a]) + (64'(1) << (m - 1))) & ((64'(1) << m) - 1)) << (15 + 3 * s + a * m);
      word |= (64'(point[a]) & ((64'(1) << s) - 1)) << (3 + a * s);
    end
    word |= 64'(age) << (11 + 3 * s);
    word |= 64'(255 - intensity) << (3 + 3 * s);
    return word;
  endfunction

  // Draw one key coordinate, often at the ends of its range
  function automatic int draw_key(int s);
    int m = 16 - s;
    int low = -(1 << (m - 1));
    int high = (1 << (m - 1)) - 1;
    case ($urandom_range(0, 5))
      0: return low;
      1: return high;
      2: return $urandom_range(0, 3) - 2;
      default: return low + int'($urandom_range(0, (1 << m) - 1));
    endcase
  endfunction

  // Build a sorted tile and its expected voxels
  function automatic void make_tile(int s, int count, int voxels, int key_mode);
    record_t records[$];
    record_t pool[$];
    record_t r;
    int m = 16 - s;
    int i;
    int j;
    bit [15:0] mask;
    int run;

    // Choose the voxels
    // Mode 0 draws keys at random, mode 1 uses one key, mode 2 gives each point its own key
    for (int v = 0; v < voxels; v++) begin
      for (int a = 0; a < 3; a++)
        r.key[a] = (key_mode == 1) ? 0 : draw_key(s);
      if (key_mode == 2)
        r.key[0] = v - 128;
      pool.push_back(r);
    end

    // Draw points inside them
    for (int p = 0; p < count; p++) begin
      r = pool[(key_mode == 2) ? p : $urandom_range(0, pool.size() - 1)];
      for (int a = 0; a < 3; a++)
        r.point[a] = int'(16'((r.key[a] << s) | int'($urandom_range(0, (1 << s) - 1))));
      r.age = $urandom_range(0, 15);
      r.intensity = $urandom_range(0, 255);
      r.pad = 1'b0;
      r.word = pack(s, r.key, r.point, r.age, r.intensity);
      records.push_back(r);
    end
    records.sort(x) with (x.word);

    // Collapse runs straight from the point values
    i = 0;
    while (i < records.size()) begin
      mask = '0;
      j = i;
      while (j < records.size() && records[j].key == records[i].key) begin
        mask[records[j].age] = 1'b1;
        j++;
      end
      run = j - i;
      expected.push_back('{
        data: {8'(run > 255 ? 255 : run), mask, 4'(records[i].age), 8'(records[i].intensity),
               16'(records[i].point[2]), 16'(records[i].point[1]), 16'(records[i].point[0]),
               14'(records[i].key[2]), 14'(records[i].key[1]), 14'(records[i].key[0])},
        last: j == records.size()});
      i = j;
    end

    // Pad to whole rows and queue the rows
    while (records.size() % 8 != 0) begin
      r.word = 64'h8000_0000_0000_0000;
      r.pad = 1'b1;
      records.push_back(r);
    end
    for (int row = 0; row < records.size() / 8; row++) begin
      row_t entry;
      for (int w = 0; w < 8; w++)
        entry.row[64 * w +: 64] = records[8 * row + w].word;
      entry.shift = 3'(s);
      entry.last = (row == records.size() / 8 - 1);
      rows.push_back(entry);
    end
    tiles_sent++;
  endfunction

  // Network: read a row in a reserved cycle with space, deliver it 1 to 4 cycles later
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rr_valid <= 1'b0;
    if (rst) begin
      flight <= 0;
    end else begin
      if (flight != 0) begin
        if (flight_delay == 1) begin
          rr_valid <= 1'b1;
          rr_row <= flight_row.row;
          rr_shift <= flight_row.shift;
          rr_last <= flight_row.last;
          flight <= 0;
        end
        flight_delay <= flight_delay - 1;
      end
      if (cycle % 8 == longint'(slot_phase) && rr_space && rows.size() != 0 &&
          $urandom_range(1, 100) <= slot_use_percent) begin
        if (flight != 0) begin
          $display("ERROR cycle %0d: row read while another is in flight", cycle);
          errors++;
        end
        delay = $urandom_range(1, 4);
        if (delay == 1) begin
          row_t entry;
          entry = rows.pop_front();
          rr_valid <= 1'b1;
          rr_row <= entry.row;
          rr_shift <= entry.shift;
          rr_last <= entry.last;
        end else begin
          flight_row <= rows.pop_front();
          flight <= 1;
          flight_delay <= delay - 1;
        end
      end
    end
  end

  // Output: random ready, check every beat and its stability
  always @(posedge clk) begin
    vb_ready <= ($urandom_range(1, 100) <= ready_percent);
    if (rst) begin
      held <= 1'b0;
    end else begin
      if (held && !vb_valid) begin
        $display("ERROR cycle %0d: vb_valid fell before its transfer", cycle);
        errors++;
      end
      if (held && vb_valid && {vb_last, vb_data} != held_beat) begin
        $display("ERROR cycle %0d: beat changed before its transfer", cycle);
        errors++;
      end
      held <= vb_valid && !vb_ready;
      held_beat <= {vb_last, vb_data};
      if (vb_valid && vb_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected beat %h", cycle, vb_data);
          errors++;
        end else begin
          beat_t want;
          want = expected.pop_front();
          if (want.data != vb_data || want.last != vb_last) begin
            $display("ERROR cycle %0d: beat %h last %0d, expected %h last %0d",
                     cycle, vb_data, vb_last, want.data, want.last);
            errors++;
          end
        end
        beats_checked++;
        last_beat_cycle <= cycle;
        if (vb_last)
          tile_end_cycles.push_back(cycle);
      end
    end
  end

  // Wait until every row and voxel has gone
  task automatic drain();
    int idle = 0;
    while (idle < 40) begin
      @(posedge clk);
      if (rows.size() == 0 && flight == 0 && expected.size() == 0)
        idle++;
      if (cycle > 64'd50_000_000) begin
        $display("ERROR: drain timed out with %0d beats expected", expected.size());
        errors++;
        break;
      end
    end
  endtask

  // Apply reset and forget everything in flight
  task automatic apply_reset(int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rows.delete();
    expected.delete();
    rst = 1'b0;
    @(posedge clk);
  endtask

  // Time tiles of 256 distinct keys with every slot used and the output always ready
  task automatic measure_rate(int tiles);
    longint span;
    slot_use_percent = 100;
    ready_percent = 100;
    repeat (4) @(posedge clk);
    tile_end_cycles.delete();
    for (int t = 0; t < tiles; t++)
      make_tile(4, 256, 256, 2);
    drain();
    span = tile_end_cycles[tiles - 1] - tile_end_cycles[0];
    $display("reducer: rate: %0d cycles between the last voxels of tiles 1 and %0d, %0.2f cycles per tile",
             span, tiles, real'(span) / (tiles - 1));
    if (span != 256 * (tiles - 1)) begin
      $display("ERROR: the reducer takes more than 256 cycles per tile");
      errors++;
    end
  endtask

  int beats_before;

  initial begin
    $display("reducer: reset");
    apply_reset(16);

    // Directed tiles
    $display("reducer: directed tiles");
    make_tile(2, 1, 1, 0);
    make_tile(6, 8, 1, 0);
    make_tile(3, 9, 2, 0);
    make_tile(4, 16, 1, 0);
    make_tile(5, 256, 1, 1);
    make_tile(6, 256, 1, 0);
    make_tile(2, 255, 300, 0);
    make_tile(4, 7, 7, 0);
    make_tile(6, 256, 256, 2);
    make_tile(3, 256, 1, 1);
    make_tile(3, 256, 1, 1);
    make_tile(3, 8, 1, 1);
    make_tile(3, 8, 1, 1);
    make_tile(3, 16, 1, 1);
    drain();
    $display("reducer: %0d beats checked, %0d errors", beats_checked, errors);

    // Throughput
    $display("reducer: rate");
    measure_rate(8);

    // Random tiles under output stalls and missed slots
    $display("reducer: random tiles with stalls");
    for (int block = 0; block < 12; block++) begin
      slot_use_percent = (block % 3 == 0) ? 100 : $urandom_range(40, 100);
      ready_percent = (block % 4 == 0) ? 100 : $urandom_range(20, 95);
      slot_phase = $urandom_range(0, 7);
      for (int t = 0; t < 25; t++)
        make_tile($urandom_range(2, 6), $urandom_range(1, 256), $urandom_range(1, 300), ($urandom_range(0, 9) == 0) ? 1 : 0);
      drain();
      $display("reducer: block %0d done, slots %0d%%, ready %0d%%, %0d beats checked, %0d errors",
               block, slot_use_percent, ready_percent, beats_checked, errors);
    end

    // Reset in mid-tile
    $display("reducer: reset in mid-traffic");
    for (int trial = 0; trial < 20; trial++) begin
      ready_percent = $urandom_range(30, 100);
      make_tile($urandom_range(2, 6), 256, $urandom_range(1, 300), 0);
      make_tile($urandom_range(2, 6), 256, $urandom_range(1, 300), 0);
      repeat ($urandom_range(1, 500)) @(posedge clk);
      apply_reset(16);
      beats_before = beats_checked;
      repeat (20) @(posedge clk);
      if (beats_checked != beats_before || vb_valid) begin
        $display("ERROR: reducer sent a beat after reset with no input");
        errors++;
      end
      make_tile($urandom_range(2, 6), $urandom_range(1, 256), $urandom_range(1, 300), 0);
      drain();
    end
    $display("reducer: %0d resets done, %0d beats checked, %0d errors", 20, beats_checked, errors);

    if (errors == 0)
      $display("PASS reducer: %0d tiles, %0d beats", tiles_sent, beats_checked);
    else
      $display("FAIL reducer: %0d errors", errors);
    $finish;
  end

endmodule
