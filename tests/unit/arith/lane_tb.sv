// Transform lane unit testbench

`timescale 1ns/1ps

module lane_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // lane ports
  logic         pq_valid = 1'b0;
  logic         pq_ready;
  logic         pq_point = 1'b0;
  logic         pq_new_column = 1'b0;
  logic         pq_close = 1'b0;
  logic [55:0]  pq_record = '0;
  logic         lane_idle;
  logic [2:0]   cfg_shift = 3'd4;
  logic [47:0]  cfg_origin = '0;
  logic         pose_valid = 1'b0;
  logic         pose_ready;
  logic [143:0] pose_rot = '0;
  logic [47:0]  pose_trans = '0;
  logic [3:0]   pose_age = '0;
  logic         lw_valid;
  logic         lw_ready = 1'b0;
  logic         lw_word_valid;
  logic         lw_close;
  logic [63:0]  lw_word;
  logic [2:0]   lw_shift;

  market_pag_lane u_lane (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .pq_valid      (pq_valid),
    .pq_ready      (pq_ready),
    .pq_point      (pq_point),
    .pq_new_column (pq_new_column),
    .pq_close      (pq_close),
    .pq_record     (pq_record),
    .lane_idle     (lane_idle),
    .cfg_shift     (cfg_shift),
    .cfg_origin    (cfg_origin),
    .pose_valid    (pose_valid),
    .pose_ready    (pose_ready),
    .pose_rot      (pose_rot),
    .pose_trans    (pose_trans),
    .pose_age      (pose_age),
    .lw_valid      (lw_valid),
    .lw_ready      (lw_ready),
    .lw_word_valid (lw_word_valid),
    .lw_close      (lw_close),
    .lw_word       (lw_word),
    .lw_shift      (lw_shift)
  );

  // reference arithmetic
  longint ties_positive = 0;
  longint ties_negative = 0;
  longint saturations = 0;
  longint shifts_used [8];

  function automatic longint rnd(longint v, int n);
    longint half;
    half = longint'(1) << (n - 1);
    if (v >= 0 && (v & ((longint'(1) << n) - 1)) == half)
      ties_positive++;
    if (v < 0 && ((-v) & ((longint'(1) << n) - 1)) == half)
      ties_negative++;
    if (v >= 0)
      return (v + half) >>> n;
    else
      return -((-v + half) >>> n);
  endfunction

  function automatic longint sat16(longint v);
    if (v > 32767) begin
      saturations++;
      return 32767;
    end
    if (v < -32768) begin
      saturations++;
      return -32768;
    end
    return v;
  endfunction

  function automatic longint field(logic [143:0] bits, int index);
    return longint'($signed(bits[16*index +: 16]));
  endfunction

  typedef struct {
    logic [143:0] rot;
    logic [47:0]  trans;
    logic [3:0]   age;
  } pose_t;

  typedef struct {
    bit          close;
    bit          point;
    logic [63:0] word;
    int          shift;
    longint      cycle;
  } beat_t;

  // Sort word per the specification, built field by field from integers.
  function automatic logic [63:0] reference_word(pose_t pose, logic [55:0] record, int s, logic [47:0] origin);
    longint p[3];
    longint q[3];
    longint key[3];
    longint low[3];
    longint m;
    logic [63:0] word;
    m = 16 - s;
    for (int j = 0; j < 3; j++)
      p[j] = longint'($signed(record[16*j +: 16]));
    for (int a = 0; a < 3; a++) begin
      longint sum;
      sum = 0;
      for (int j = 0; j < 3; j++)
        sum += rnd(field(pose.rot, 3*a + j) * p[j], 14);
      sum += longint'($signed(pose.trans[16*a +: 16])) - longint'($signed(origin[16*a +: 16]));
      q[a] = sat16(sum);
      key[a] = q[a] >>> s;
      low[a] = q[a] - (key[a] << s);
    end
    word = 0;
    word = (word << 1) | 0;
    word = (word << m) | 64'(key[2] + (longint'(1) << (m - 1)));
    word = (word << m) | 64'(key[1] + (longint'(1) << (m - 1)));
    word = (word << m) | 64'(key[0] + (longint'(1) << (m - 1)));
    word = (word << 4) | 64'(pose.age);
    word = (word << 8) | 64'(255 - longint'(record[55:48]));
    word = (word << s) | 64'(low[2]);
    word = (word << s) | 64'(low[1]);
    word = (word << s) | 64'(low[0]);
    word = word << 3;
    shifts_used[s]++;
    return word;
  endfunction

  // stimulus
  typedef struct {
    bit          point;
    bit          new_column;
    bit          close;
    logic [55:0] record;
  } entry_t;

  entry_t entries_to_send [$];
  beat_t  expected [$];

  int pose_mode = 0;
  int entry_chance = 100;
  int pose_chance = 100;
  int ready_chance = 100;
  bit config_request = 1'b0;
  bit config_allowed = 1'b0;
  int next_shift = 4;
  logic [47:0] next_origin = '0;

  pose_t current_pose;
  pose_t offered_pose;
  bit    have_pose = 1'b0;

  longint cycle = 0;
  longint errors = 0;
  longint beats_checked = 0;
  longint points_accepted = 0;
  longint entries_accepted = 0;
  longint latency_min = 1000000;
  longint latency_max = 0;
  longint stall_cycles = 0;

  function automatic logic [15:0] random_coordinate();
    case ($urandom_range(0, 3))
      0:       return 16'($urandom());
      1:       return 16'($signed($urandom_range(0, 2000)) - 1000);
      2:       return ($urandom_range(0, 1) == 1) ? 16'h7FFF - 16'($urandom_range(0, 3)) : 16'h8000 + 16'($urandom_range(0, 3));
      default: return 16'($signed($urandom_range(0, 20000)) - 10000);
    endcase
  endfunction

  function automatic pose_t random_pose();
    pose_t pose;
    for (int i = 0; i < 9; i++) begin
      case (pose_mode)
        // full range
        0: pose.rot[16*i +: 16] = 16'($urandom());
        // half weights for ties
        1: pose.rot[16*i +: 16] = (i % 4 == 0) ? (($urandom_range(0, 1) == 1) ? 16'd8192 : -16'sd8192) : 16'd0;
        // full-scale weights for saturation
        2: pose.rot[16*i +: 16] = ($urandom_range(0, 1) == 1) ? 16'h7FFF : 16'h8000;
        // rotation-like
        default: pose.rot[16*i +: 16] = 16'($signed($urandom_range(0, 32768)) - 16384);
      endcase
    end
    for (int a = 0; a < 3; a++)
      pose.trans[16*a +: 16] = random_coordinate();
    pose.age = 4'($urandom_range(0, 15));
    return pose;
  endfunction

  function automatic logic [55:0] random_record();
    logic [55:0] record;
    record[15:0]  = random_coordinate();
    record[31:16] = random_coordinate();
    record[47:32] = random_coordinate();
    record[55:48] = 8'($urandom());
    if (pose_mode == 1) begin
      record[0]  = $urandom_range(0, 1) == 1;
      record[16] = 1'b1;
      record[32] = 1'b1;
    end
    return record;
  endfunction

  task automatic queue_column(int points, bit close, int markers);
    entry_t entry;
    for (int k = 0; k < markers; k++) begin
      entry.point      = 1'b0;
      entry.new_column = $urandom_range(0, 1) == 1;
      entry.close      = $urandom_range(0, 1) == 1;
      entry.record     = '0;
      entries_to_send.push_back(entry);
    end
    for (int k = 0; k < points; k++) begin
      entry.point      = 1'b1;
      entry.new_column = (k == 0);
      entry.close      = (k == 0) && close;
      entry.record     = random_record();
      entries_to_send.push_back(entry);
    end
    if (points == 0) begin
      entry.point      = 1'b0;
      entry.new_column = 1'b1;
      entry.close      = close;
      entry.record     = '0;
      entries_to_send.push_back(entry);
    end
  endtask

  task automatic check_beat();
    beat_t want;
    if (expected.size() == 0) begin
      $display("ERROR cycle %0d: beat with none expected", cycle);
      errors++;
      return;
    end
    want = expected.pop_front();
    if (lw_close !== want.close || lw_word_valid !== want.point) begin
      $display("ERROR cycle %0d: close %0b word_valid %0b, expected %0b %0b", cycle, lw_close,
               lw_word_valid, want.close, want.point);
      errors++;
    end
    if (want.point && lw_word !== want.word) begin
      $display("ERROR cycle %0d: word %h, expected %h (shift %0d)", cycle, lw_word, want.word, want.shift);
      errors++;
    end
    if (want.point && int'(lw_shift) != want.shift) begin
      $display("ERROR cycle %0d: shift %0d, expected %0d", cycle, lw_shift, want.shift);
      errors++;
    end
    if (cycle - want.cycle < latency_min)
      latency_min = cycle - want.cycle;
    if (cycle - want.cycle > latency_max)
      latency_max = cycle - want.cycle;
    beats_checked++;
  endtask

  // drive one cycle and observe its transfers
  bit entry_taken = 1'b0;
  bit pose_taken = 1'b0;

  task automatic step();
    entry_t next;
    beat_t  beat;
    @(negedge clk);
    cycle++;

    // retire transfers of the last edge
    if (entry_taken)
      pq_valid = 1'b0;
    if (pose_taken)
      pose_valid = 1'b0;
    entry_taken = 1'b0;
    pose_taken  = 1'b0;

    // apply a configuration change while the lane is idle
    if (config_allowed) begin
      cfg_shift      = 3'(next_shift);
      cfg_origin     = next_origin;
      config_request = 1'b0;
      config_allowed = 1'b0;
    end

    // offer an entry
    if (!pq_valid && !config_request && entries_to_send.size() > 0 && $urandom_range(1, 100) <= entry_chance) begin
      next = entries_to_send.pop_front();
      pq_valid      = 1'b1;
      pq_point      = next.point;
      pq_new_column = next.new_column;
      pq_close      = next.close;
      pq_record     = next.record;
    end

    // offer a pose
    if (!pose_valid && $urandom_range(1, 100) <= pose_chance) begin
      offered_pose = random_pose();
      pose_valid   = 1'b1;
      pose_rot     = offered_pose.rot;
      pose_trans   = offered_pose.trans;
      pose_age     = offered_pose.age;
    end

    lw_ready = $urandom_range(1, 100) <= ready_chance;

    #0.4;

    // observe transfers at the coming edge
    if (pose_valid && pose_ready) begin
      if (!(pq_valid && pq_ready && pq_new_column)) begin
        $display("ERROR cycle %0d: pose taken without a new column", cycle);
        errors++;
      end
      current_pose = offered_pose;
      have_pose    = 1'b1;
      pose_taken   = 1'b1;
    end
    else if (pq_valid && pq_ready && pq_new_column) begin
      $display("ERROR cycle %0d: new column accepted without a pose", cycle);
      errors++;
    end
    if (pq_valid && !pq_ready && lw_valid && lw_ready && !pq_new_column)
      stall_cycles++;
    if (pq_valid && pq_ready) begin
      entries_accepted++;
      if (pq_point || pq_close) begin
        beat.close = pq_close;
        beat.point = pq_point;
        beat.shift = int'(cfg_shift);
        beat.cycle = cycle;
        beat.word  = pq_point ? reference_word(current_pose, pq_record, int'(cfg_shift), cfg_origin) : '0;
        expected.push_back(beat);
      end
      if (pq_point)
        points_accepted++;
      entry_taken = 1'b1;
    end
    if (lw_valid && lw_ready)
      check_beat();
    if (config_request && !pq_valid && lane_idle)
      config_allowed = 1'b1;
  endtask

  task automatic run_until_drained(int limit);
    int count;
    count = 0;
    while ((entries_to_send.size() > 0 || (pq_valid && !entry_taken) || expected.size() > 0 || config_request) && count < limit) begin
      step();
      count++;
    end
    if (count >= limit) begin
      $display("ERROR: traffic did not drain within %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic change_config(int shift, logic [47:0] origin);
    next_shift     = shift;
    next_origin    = origin;
    config_request = 1'b1;
  endtask

  function automatic logic [47:0] random_origin();
    return {random_coordinate(), random_coordinate(), random_coordinate()};
  endfunction

  initial begin
    int     seed;
    longint start_cycle;
    longint start_points;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("lane_tb: seed %0d", seed);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) step();
    if (!lane_idle) begin
      $display("ERROR: lane not idle after reset");
      errors++;
    end

    // one point alone measures the latency
    $display("lane_tb: single point");
    pose_mode = 3;
    queue_column(1, 1'b0, 0);
    run_until_drained(100);
    $display("FIGURE lane_latency_cycles %0d (entry transfer to word transfer)", latency_min);

    // ties of the rounding, both signs, at shifts 2 and 6
    $display("lane_tb: rounding ties");
    pose_mode = 1;
    for (int s = 2; s <= 6; s += 4) begin
      change_config(s, random_origin());
      for (int c = 0; c < 20; c++)
        queue_column($urandom_range(1, 20), $urandom_range(0, 1) == 1, 0);
      run_until_drained(5000);
    end

    // saturation of the coordinates
    $display("lane_tb: saturation");
    pose_mode = 2;
    for (int s = 2; s <= 6; s += 4) begin
      change_config(s, random_origin());
      for (int c = 0; c < 20; c++)
        queue_column($urandom_range(1, 20), 1'b0, 0);
      run_until_drained(5000);
    end

    // sustained rate with the network always ready
    $display("lane_tb: sustained rate, network always ready");
    pose_mode = 3;
    change_config(4, random_origin());
    run_until_drained(100);
    for (int c = 0; c < 100; c++)
      queue_column($urandom_range(16, 64), 1'b0, 0);
    entry_chance = 100;
    pose_chance  = 100;
    ready_chance = 100;
    start_cycle  = cycle;
    start_points = points_accepted;
    while (entries_to_send.size() > 0)
      step();
    $display("FIGURE lane_points_per_cycle %0.4f over %0d cycles",
             real'(points_accepted - start_points) / real'(cycle - start_cycle), cycle - start_cycle);
    run_until_drained(1000);

    // random traffic, stalls and configuration changes
    $display("lane_tb: random traffic");
    for (int round = 0; round < 40; round++) begin
      pose_mode    = $urandom_range(0, 3);
      entry_chance = $urandom_range(10, 100);
      pose_chance  = $urandom_range(5, 100);
      ready_chance = (round % 4 == 0) ? 90 : $urandom_range(5, 100);
      change_config($urandom_range(2, 6), random_origin());
      for (int c = 0; c < 30; c++)
        queue_column($urandom_range(0, 12), $urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : 0);
      run_until_drained(50000);
      $display("lane_tb: round %0d done, shift %0d, %0d beats checked, %0d errors", round, cfg_shift,
               beats_checked, errors);
    end

    // reset in mid-traffic
    $display("lane_tb: reset in mid-traffic");
    ready_chance = 30;
    for (int c = 0; c < 10; c++)
      queue_column(20, 1'b0, 0);
    repeat (50) step();
    @(negedge clk);
    rst = 1'b1;
    pq_valid = 1'b0;
    pose_valid = 1'b0;
    entry_taken = 1'b0;
    pose_taken = 1'b0;
    entries_to_send.delete();
    expected.delete();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!lane_idle || lw_valid) begin
      $display("ERROR: lane holds data after reset");
      errors++;
    end
    ready_chance = 100;
    for (int c = 0; c < 10; c++)
      queue_column(20, 1'b1, 0);
    run_until_drained(5000);

    $display("lane_tb: %0d beats, %0d points, %0d entries checked", beats_checked, points_accepted, entries_accepted);
    $display("lane_tb: reference saw %0d positive ties, %0d negative ties, %0d saturations", ties_positive,
             ties_negative, saturations);
    $display("lane_tb: words per shift 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d", shifts_used[2], shifts_used[3],
             shifts_used[4], shifts_used[5], shifts_used[6]);
    $display("lane_tb: latency %0d to %0d cycles", latency_min, latency_max);
    if (errors == 0)
      $display("PASS lane_tb");
    else
      $display("FAIL lane_tb: %0d errors", errors);
    $finish;
  end

endmodule
