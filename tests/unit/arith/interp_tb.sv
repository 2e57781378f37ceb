// Pose interpolator unit testbench

`timescale 1ns/1ps

module interp_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // interpolator ports
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [3:0]   hdr_age = '0;
  logic [15:0]  hdr_offset = '0;
  logic         headers_pending;
  logic         host_rd_req = 1'b0;
  logic [5:0]   host_rd_addr = '0;
  logic         host_rd_grant;
  logic         pose_rd_en;
  logic [5:0]   pose_rd_addr;
  logic [63:0]  pose_rd_data;
  logic         pose_wr_en = 1'b0;
  logic [5:0]   pose_wr_addr = '0;
  logic [63:0]  pose_wr_data = '0;
  logic         pose_valid;
  logic         pose_ready = 1'b0;
  logic [143:0] pose_rot;
  logic [47:0]  pose_trans;
  logic [3:0]   pose_age;

  market_pag_interp u_interp (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_age         (hdr_age),
    .hdr_offset      (hdr_offset),
    .headers_pending (headers_pending),
    .host_rd_req     (host_rd_req),
    .host_rd_addr    (host_rd_addr),
    .host_rd_grant   (host_rd_grant),
    .pose_rd_en      (pose_rd_en),
    .pose_rd_addr    (pose_rd_addr),
    .pose_rd_data    (pose_rd_data),
    .pose_valid      (pose_valid),
    .pose_ready      (pose_ready),
    .pose_rot        (pose_rot),
    .pose_trans      (pose_trans),
    .pose_age        (pose_age)
  );

  market_pag_pose_table u_pose_table (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (pose_rd_en),
    .rd_addr (pose_rd_addr),
    .rd_data (pose_rd_data),
    .wr_en   (pose_wr_en),
    .wr_addr (pose_wr_addr),
    .wr_data (pose_wr_data)
  );

  // reference arithmetic
  longint ties_positive = 0;
  longint ties_negative = 0;
  longint saturations = 0;
  longint alpha_clamps = 0;

  function automatic longint rnd(longint v, int n);
    longint half;
    half = longint'(1) << (n - 1);
    if (v >= 0 && (v & ((longint'(1) << n) - 1)) == half)
      ties_positive++;
    if (((-v) & ((longint'(1) << n) - 1)) == half && v < 0)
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

  function automatic longint field(logic [63:0] word, int index);
    return longint'($signed(word[16*index +: 16]));
  endfunction

  typedef struct {
    longint rot[9];
    longint trans[3];
    int     age;
  } pose_t;

  logic [63:0] table_model [64];

  function automatic pose_t reference_pose(int channel, longint offset);
    pose_t  pose;
    logic [63:0] q0_word;
    logic [63:0] t0_word;
    logic [63:0] q1_word;
    logic [63:0] t1_word;
    longint r;
    longint alpha;
    longint qi[4];
    longint qn[4];
    longint n;
    longint f;
    longint w;
    longint x;
    longint y;
    longint z;
    q0_word = table_model[4*channel];
    t0_word = table_model[4*channel+1];
    q1_word = table_model[4*channel+2];
    t1_word = table_model[4*channel+3];
    r = longint'(t0_word[63:48]);
    alpha = rnd(offset * r, 16);
    if (alpha > 16384) begin
      alpha = 16384;
      alpha_clamps++;
    end
    for (int k = 0; k < 4; k++)
      qi[k] = sat16(field(q0_word, k) + rnd(alpha * (field(q1_word, k) - field(q0_word, k)), 14));
    for (int a = 0; a < 3; a++)
      pose.trans[a] = sat16(field(t0_word, a) + rnd(alpha * (field(t1_word, a) - field(t0_word, a)), 14));
    n = 0;
    for (int k = 0; k < 4; k++)
      n += rnd(qi[k] * qi[k], 14);
    f = 49152 - n;
    for (int k = 0; k < 4; k++)
      qn[k] = sat16(rnd(qi[k] * f, 15));
    w = qn[0];
    x = qn[1];
    y = qn[2];
    z = qn[3];
    pose.rot[0] = sat16(16384 - 2 * (rnd(y * y, 14) + rnd(z * z, 14)));
    pose.rot[1] = sat16(2 * (rnd(x * y, 14) - rnd(w * z, 14)));
    pose.rot[2] = sat16(2 * (rnd(x * z, 14) + rnd(w * y, 14)));
    pose.rot[3] = sat16(2 * (rnd(x * y, 14) + rnd(w * z, 14)));
    pose.rot[4] = sat16(16384 - 2 * (rnd(x * x, 14) + rnd(z * z, 14)));
    pose.rot[5] = sat16(2 * (rnd(y * z, 14) - rnd(w * x, 14)));
    pose.rot[6] = sat16(2 * (rnd(x * z, 14) - rnd(w * y, 14)));
    pose.rot[7] = sat16(2 * (rnd(y * z, 14) + rnd(w * x, 14)));
    pose.rot[8] = sat16(16384 - 2 * (rnd(x * x, 14) + rnd(y * y, 14)));
    pose.age = channel;
    return pose;
  endfunction

  // stimulus helpers
  function automatic logic [63:0] pack4(longint a, longint b, longint c, longint d);
    return {16'(d), 16'(c), 16'(b), 16'(a)};
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // A quaternion near unit length, with components scaled to Q1.14.
  function automatic logic [63:0] unit_quaternion();
    real w;
    real x;
    real y;
    real z;
    real length;
    w = real'($urandom_range(0, 20000)) - 10000.0;
    x = real'($urandom_range(0, 20000)) - 10000.0;
    y = real'($urandom_range(0, 20000)) - 10000.0;
    z = real'($urandom_range(0, 20000)) - 10000.0;
    length = $sqrt(w * w + x * x + y * y + z * z) + 1.0;
    return pack4(longint'(w / length * 16384.0), longint'(x / length * 16384.0),
                 longint'(y / length * 16384.0), longint'(z / length * 16384.0));
  endfunction

  // scoreboard
  pose_t  expected [$];
  longint accept_cycle [$];
  longint cycle = 0;
  longint errors = 0;
  longint poses_checked = 0;
  longint host_reads_checked = 0;
  longint writes_done = 0;

  // traffic settings
  int     header_chance = 100;
  int     ready_chance = 100;
  int     host_chance = 0;
  int     write_chance = 0;
  bit     random_channels = 1'b1;

  typedef struct {
    int     channel;
    longint offset;
  } header_t;

  header_t headers_to_send [$];

  // pending host read
  bit          host_wait_data = 1'b0;
  logic [5:0]  host_read_addr;
  logic [63:0] host_expected;

  // measurements
  longint last_pose_cycle = -1;
  longint pose_gap_sum = 0;
  longint pose_gap_count = 0;
  longint pose_gap_max = 0;
  longint latency_min = 1000000;
  longint latency_max = 0;
  longint max_host_wait = 0;
  longint host_wait = 0;

  task automatic check_pose();
    pose_t  want;
    longint latency;
    if (expected.size() == 0) begin
      $display("ERROR cycle %0d: pose with none expected", cycle);
      errors++;
      return;
    end
    want = expected.pop_front();
    latency = cycle - accept_cycle.pop_front();
    for (int i = 0; i < 9; i++) begin
      if (longint'($signed(pose_rot[16*i +: 16])) != want.rot[i]) begin
        $display("ERROR cycle %0d: R[%0d] %0d, expected %0d", cycle, i,
                 $signed(pose_rot[16*i +: 16]), want.rot[i]);
        errors++;
      end
    end
    for (int a = 0; a < 3; a++) begin
      if (longint'($signed(pose_trans[16*a +: 16])) != want.trans[a]) begin
        $display("ERROR cycle %0d: t[%0d] %0d, expected %0d", cycle, a,
                 $signed(pose_trans[16*a +: 16]), want.trans[a]);
        errors++;
      end
    end
    if (int'(pose_age) != want.age) begin
      $display("ERROR cycle %0d: age %0d, expected %0d", cycle, pose_age, want.age);
      errors++;
    end
    poses_checked++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
  endtask

  // count internal states that the traffic must reach
  longint overlap_cycles = 0;
  longint two_finished_cycles = 0;

  always @(posedge clk) begin
    if (!rst && |u_interp.phase[14:0] && |u_interp.phase[22:15])
      overlap_cycles++;
    if (!rst && u_interp.pose_valid && u_interp.finished_valid)
      two_finished_cycles++;
  end

  // drive one cycle and observe its transfers
  bit header_taken = 1'b0;
  bit host_taken = 1'b0;

  task automatic step();
    header_t next;
    @(negedge clk);
    cycle++;

    // retire transfers of the last edge
    if (header_taken)
      hdr_valid = 1'b0;
    if (host_taken)
      host_rd_req = 1'b0;
    header_taken = 1'b0;
    host_taken   = 1'b0;

    // check host read data from the previous grant
    if (host_wait_data) begin
      if (pose_rd_data !== host_expected) begin
        $display("ERROR cycle %0d: host read of word %0d gave %h, expected %h", cycle,
                 host_read_addr, pose_rd_data, host_expected);
        errors++;
      end
      host_reads_checked++;
      host_wait_data = 1'b0;
    end

    // offer a header
    if (!hdr_valid && headers_to_send.size() > 0 && $urandom_range(1, 100) <= header_chance) begin
      next = headers_to_send.pop_front();
      hdr_valid  = 1'b1;
      hdr_age    = 4'(next.channel);
      hdr_offset = 16'(next.offset);
    end

    // request host reads
    if (!host_rd_req && $urandom_range(1, 100) <= host_chance) begin
      host_rd_req  = 1'b1;
      host_rd_addr = 6'($urandom_range(0, 63));
      host_wait    = 0;
    end

    // write the table between headers
    pose_wr_en = 1'b0;
    if (!headers_pending && !hdr_valid && !host_rd_req && $urandom_range(1, 100) <= write_chance) begin
      pose_wr_en   = 1'b1;
      pose_wr_addr = 6'($urandom_range(0, 63));
      pose_wr_data = ($urandom_range(0, 1) == 1 && pose_wr_addr[1:0] inside {2'd0, 2'd2}) ?
                     unit_quaternion() : random_word();
    end

    pose_ready = $urandom_range(1, 100) <= ready_chance;

    #0.4;

    // observe transfers at the coming edge
    if (pose_wr_en) begin
      table_model[pose_wr_addr] = pose_wr_data;
      writes_done++;
    end
    if (hdr_valid && hdr_ready) begin
      expected.push_back(reference_pose(int'(hdr_age), longint'(hdr_offset)));
      accept_cycle.push_back(cycle);
      header_taken = 1'b1;
    end
    if (host_rd_req) begin
      host_wait++;
      if (host_wait > max_host_wait)
        max_host_wait = host_wait;
    end
    if (host_rd_grant) begin
      if (!host_rd_req) begin
        $display("ERROR cycle %0d: grant without request", cycle);
        errors++;
      end
      if (!pose_rd_en || pose_rd_addr != host_rd_addr) begin
        $display("ERROR cycle %0d: granted read port not driven for the host", cycle);
        errors++;
      end
      host_wait_data = 1'b1;
      host_read_addr = host_rd_addr;
      host_expected  = table_model[host_rd_addr];
      host_taken     = 1'b1;
    end
    if (pose_valid && pose_ready) begin
      check_pose();
      if (last_pose_cycle >= 0) begin
        pose_gap_sum += cycle - last_pose_cycle;
        pose_gap_count++;
        if (cycle - last_pose_cycle > pose_gap_max)
          pose_gap_max = cycle - last_pose_cycle;
      end
      last_pose_cycle = cycle;
    end
  endtask

  task automatic run_until_drained(int limit);
    int count;
    count = 0;
    while ((headers_to_send.size() > 0 || hdr_valid || expected.size() > 0) && count < limit) begin
      step();
      count++;
    end
    if (count >= limit) begin
      $display("ERROR: traffic did not drain within %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic queue_header(int channel, longint offset);
    header_t header;
    header.channel = channel;
    header.offset  = offset;
    headers_to_send.push_back(header);
  endtask

  // load the table directly through the write port
  task automatic write_word(int address, logic [63:0] data);
    @(negedge clk);
    cycle++;
    pose_wr_en   = 1'b1;
    pose_wr_addr = 6'(address);
    pose_wr_data = data;
    table_model[address] = data;
    @(negedge clk);
    cycle++;
    pose_wr_en = 1'b0;
  endtask

  task automatic reset_measurements();
    last_pose_cycle = -1;
    pose_gap_sum    = 0;
    pose_gap_count  = 0;
    pose_gap_max    = 0;
    latency_min     = 1000000;
    latency_max     = 0;
  endtask

  logic [63:0] tie_quaternions [8];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("interp_tb: seed %0d", seed);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // fill the table
    $display("interp_tb: loading the pose table");
    for (int a = 0; a < 64; a++)
      write_word(a, (a % 2 == 0) ? unit_quaternion() : random_word());

    // directed edges
    $display("interp_tb: directed edges");
    // alpha clamps at 16384
    write_word(1, pack4(100, -200, 300, 65535));
    queue_header(0, 65535);
    queue_header(0, 16385);
    // alpha of exactly 8192 with odd differences gives ties of both signs
    write_word(4, pack4(16384, 1, -1, 3));
    write_word(5, pack4(7, -7, 0, 16384));
    write_word(6, pack4(16385, 0, -3, 4));
    write_word(7, pack4(8, -8, 1, 0));
    queue_header(1, 32768);
    // rnd(o * r, 16) tie: o * r = 2^15
    queue_header(1, 2);
    // components at full scale drive the norm factor far negative and saturate qn and R
    write_word(8, pack4(32767, 32767, 32767, 32767));
    write_word(9, pack4(32767, -32768, 0, 65535));
    write_word(10, pack4(32767, 32767, 32767, 32767));
    write_word(11, pack4(-32768, 32767, 0, 0));
    queue_header(2, 0);
    queue_header(2, 65535);
    write_word(12, pack4(-32768, -32768, -32768, -32768));
    write_word(13, pack4(0, 0, 0, 0));
    write_word(14, pack4(-32768, -32768, -32768, -32768));
    write_word(15, pack4(0, 0, 0, 0));
    queue_header(3, 100);
    // identity and mixed signs
    write_word(16, pack4(16384, 0, 0, 0));
    write_word(17, pack4(-5, 5, 123, 1000));
    write_word(18, pack4(0, 16384, 0, 0));
    write_word(19, pack4(5, -5, -123, 0));
    queue_header(4, 0);
    queue_header(4, 8000);
    queue_header(4, 16384);
    // translations far apart
    write_word(20, pack4(11585, 11585, 0, 0));
    write_word(21, pack4(32767, -32768, 32767, 40000));
    write_word(22, pack4(11585, 0, 11585, 0));
    write_word(23, pack4(-32768, 32767, -32768, 0));
    queue_header(5, 12345);
    // equal start and end quaternions chosen so that qn and P products land on ties of both signs
    tie_quaternions[0] = pack4(3264, -2368, 15360, 3584);
    tie_quaternions[1] = pack4(-14972, 4864, 9856, -12160);
    tie_quaternions[2] = pack4(15360, -3712, -16384, -8196);
    tie_quaternions[3] = pack4(-10560, -12288, -6976, 2496);
    tie_quaternions[4] = pack4(1408, 9792, -4341, 19897);
    tie_quaternions[5] = pack4(-15800, -4416, -18966, -5615);
    tie_quaternions[6] = pack4(7233, 14976, 12126, -10752);
    tie_quaternions[7] = pack4(15552, 6652, -3378, -13417);
    for (int c = 0; c < 8; c++) begin
      write_word(4 * (c + 6), tie_quaternions[c]);
      write_word(4 * (c + 6) + 1, pack4(c, -c, 1, 1000));
      write_word(4 * (c + 6) + 2, tie_quaternions[c]);
      write_word(4 * (c + 6) + 3, pack4(-c, c, 1, 0));
      queue_header(c + 6, 4000 * c);
    end
    header_chance = 100;
    ready_chance  = 100;
    run_until_drained(2000);

    $display("interp_tb: directed edges gave %0d positive ties, %0d negative ties, %0d saturations, %0d alpha clamps",
             ties_positive, ties_negative, saturations, alpha_clamps);

    // latency and throughput with back-to-back headers
    $display("interp_tb: back-to-back headers, lane always ready");
    reset_measurements();
    for (int i = 0; i < 200; i++)
      queue_header($urandom_range(0, 15), $urandom_range(0, 65535));
    run_until_drained(10000);
    $display("FIGURE interp_cycles_per_pose %0.2f (max gap %0d)",
             real'(pose_gap_sum) / real'(pose_gap_count), pose_gap_max);
    $display("FIGURE interp_latency_cycles %0d to %0d (header transfer to pose transfer)",
             latency_min, latency_max);

    // isolated headers measure the idle latency
    reset_measurements();
    for (int i = 0; i < 20; i++) begin
      queue_header($urandom_range(0, 15), $urandom_range(0, 65535));
      run_until_drained(200);
      repeat (30) step();
    end
    $display("FIGURE interp_idle_latency_cycles %0d (header transfer to pose transfer)", latency_min);

    // host reads against back-to-back headers
    $display("interp_tb: host reads against back-to-back headers");
    host_chance = 100;
    for (int i = 0; i < 100; i++)
      queue_header($urandom_range(0, 15), $urandom_range(0, 65535));
    reset_measurements();
    run_until_drained(10000);
    $display("FIGURE interp_cycles_per_pose_with_host_reads %0.2f", real'(pose_gap_sum) / real'(pose_gap_count));
    $display("FIGURE interp_host_wait_max_cycles %0d", max_host_wait);

    // random traffic with lane stalls, host reads and table writes
    $display("interp_tb: random traffic");
    for (int round = 0; round < 20; round++) begin
      header_chance = $urandom_range(5, 100);
      ready_chance  = $urandom_range(5, 100);
      host_chance   = $urandom_range(0, 30);
      write_chance  = $urandom_range(0, 60);
      for (int i = 0; i < 100; i++) begin
        if ($urandom_range(0, 9) == 0)
          queue_header($urandom_range(0, 15), 65535 - $urandom_range(0, 100));
        else
          queue_header($urandom_range(0, 15), $urandom_range(0, 65535));
      end
      run_until_drained(40000);
      $display("interp_tb: round %0d done, %0d poses checked, %0d errors", round, poses_checked, errors);
    end

    // reset in mid-traffic
    $display("interp_tb: reset in mid-traffic");
    header_chance = 100;
    ready_chance  = 50;
    host_chance   = 0;
    write_chance  = 0;
    for (int i = 0; i < 10; i++)
      queue_header($urandom_range(0, 15), $urandom_range(0, 65535));
    repeat (40) step();
    @(negedge clk);
    rst = 1'b1;
    hdr_valid = 1'b0;
    host_rd_req = 1'b0;
    header_taken = 1'b0;
    host_taken = 1'b0;
    host_wait_data = 1'b0;
    headers_to_send.delete();
    expected.delete();
    accept_cycle.delete();
    repeat (4) @(negedge clk);
    if (pose_valid || headers_pending) begin
      $display("ERROR: pose_valid or headers_pending high in reset");
      errors++;
    end
    rst = 1'b0;
    for (int i = 0; i < 10; i++)
      queue_header($urandom_range(0, 15), $urandom_range(0, 65535));
    run_until_drained(2000);

    $display("interp_tb: %0d poses, %0d host reads, %0d table writes checked", poses_checked,
             host_reads_checked, writes_done);
    $display("interp_tb: %0d cycles with two poses overlapped, %0d cycles with two poses finished",
             overlap_cycles, two_finished_cycles);
    $display("interp_tb: reference saw %0d positive ties, %0d negative ties, %0d saturations, %0d alpha clamps",
             ties_positive, ties_negative, saturations, alpha_clamps);
    if (errors == 0)
      $display("PASS interp_tb");
    else
      $display("FAIL interp_tb: %0d errors", errors);
    $finish;
  end

endmodule
