// Reference model self-test

module market_pag_model_test;

  import market_pag_model_pkg::*;

  typedef market_pag_model model_t;

  int checks = 0;
  int failures = 0;

  function automatic void check(string name, logic [127:0] actual, logic [127:0] expected);
    checks++;
    if (actual === expected) begin
      $display("  ok    %s = %0h", name, actual);
    end else begin
      failures++;
      $display("  FAIL  %s = %0h, expected %0h", name, actual, expected);
    end
  endfunction

  function automatic void check_int(string name, longint actual, longint expected);
    checks++;
    if (actual == expected) begin
      $display("  ok    %s = %0d", name, actual);
    end else begin
      failures++;
      $display("  FAIL  %s = %0d, expected %0d", name, actual, expected);
    end
  endfunction

  function automatic void check_count(string name, int actual, int expected);
    check_int(name, longint'(actual), longint'(expected));
  endfunction

  // Send beats through the stream path
  function automatic void send_config(model_t model, logic [7:0] address, logic [63:0] data);
    model.put_beat(model_t::config_beat(address, data), 16'hFFFF, BEAT_CONFIG, 1'b1);
  endfunction

  function automatic void send_read(model_t model, logic [7:0] address);
    model.put_beat(model_t::read_beat(address), 16'hFFFF, BEAT_READ, 1'b1);
  endfunction

  function automatic void send_header(model_t model, int unsigned age, int unsigned offset, bit close);
    model.put_beat(model_t::header_beat(age, offset, close), 16'hFFFF, BEAT_HEADER, 1'b0);
  endfunction

  function automatic void send_points(model_t model, logic [63:0] record0, logic [63:0] record1, logic [15:0] keep);
    model.put_beat({record1, record0}, keep, BEAT_POINT, 1'b0);
  endfunction

  // Write one channel's four pose words
  function automatic void send_pose(model_t model, int unsigned channel,
                                    logic [63:0] start_q, logic [63:0] start_t,
                                    logic [63:0] end_q, logic [63:0] end_t);
    send_config(model, 8'(4*channel), start_q);
    send_config(model, 8'(4*channel + 1), start_t);
    send_config(model, 8'(4*channel + 2), end_q);
    send_config(model, 8'(4*channel + 3), end_t);
  endfunction

  function automatic void send_identity(model_t model, int unsigned channel);
    logic [63:0] q;
    logic [63:0] t;
    q = model_t::pose_word(16384, 0, 0, 0);
    t = model_t::pose_word(0, 0, 0, 16384);
    send_pose(model, channel, q, t, q, t);
  endfunction

  initial begin
    model_t model;
    longint rotation[9];
    longint translation[3];
    longint offset[3];
    longint point[3];
    longint q[3];
    int voxels_before;

    // Check rounding and saturation
    $display("case rnd and sat16");
    // 3/2 = 1.5 -> 2, -3/2 = -1.5 -> -2, -2/4 = -0.5 -> -1, -7/4 = -1.75 -> -2, 5/4 -> 1, -5/4 -> -1
    check_int("rnd(3,1)", rnd(3, 1), 2);
    check_int("rnd(-3,1)", rnd(-3, 1), -2);
    check_int("rnd(-2,2)", rnd(-2, 2), -1);
    check_int("rnd(-7,2)", rnd(-7, 2), -2);
    check_int("rnd(5,2)", rnd(5, 2), 1);
    check_int("rnd(-5,2)", rnd(-5, 2), -1);
    // 8192 * -4799 / 16384 = -2399.5 -> -2400
    check_int("rnd(8192*-4799,14)", rnd(8192 * -4799, 14), -2400);
    check_int("sat16(40000)", sat16(40000), 32767);
    check_int("sat16(-40000)", sat16(-40000), -32768);
    check_int("sat16(-32768)", sat16(-32768), -32768);
    // alpha = rnd(65535 * 65535, 16) = 65534, clamped to 16384
    check_int("alpha clamp", model_t::alpha(65535, 65535), 16384);
    check_int("reciprocal(65536)", model_t::reciprocal(65536), 16384);

    // Check an identity pose
    $display("case identity pose");
    model = new();
    send_pose(model, 3,
              model_t::pose_word(16384, 0, 0, 0), model_t::pose_word(10, -20, 30, 16384),
              model_t::pose_word(16384, 0, 0, 0), model_t::pose_word(10, -20, 30, 0));
    // n = 16384, f = 32768, qn_w = rnd(16384 * 32768, 15) = 16384, so R is the identity
    model.interpolate(3, 1000, rotation, translation);
    for (int k = 0; k < 9; k++)
      check_int($sformatf("R[%0d]", k), rotation[k], (k % 4 == 0) ? 16384 : 0);
    check_int("t_x", translation[0], 10);
    check_int("t_y", translation[1], -20);
    check_int("t_z", translation[2], 30);
    // q = p + t - origin = (100 + 10 - 1, 200 - 20 - 2, 300 + 30 - 3)
    point = '{100, 200, 300};
    offset = '{1, 2, 3};
    model_t::transform(rotation, translation, offset, point, q);
    check_int("q_x", q[0], 109);
    check_int("q_y", q[1], 178);
    check_int("q_z", q[2], 327);

    // Check 90 degrees about z
    $display("case rotation about z");
    // q = (cos45, 0, 0, sin45) = (11585, 0, 0, 11585); rnd(11585^2, 14) = 8192, so n = 16384 and
    // f = 32768 keep q; P(z,z) = P(w,z) = 8192 give R00 = R11 = 0, R01 = -16384, R10 = 16384
    send_pose(model, 5,
              model_t::pose_word(11585, 0, 0, 11585), model_t::pose_word(0, 0, 0, 100),
              model_t::pose_word(11585, 0, 0, 11585), model_t::pose_word(0, 0, 0, 0));
    model.interpolate(5, 77, rotation, translation);
    check_int("R00", rotation[0], 0);
    check_int("R01", rotation[1], -16384);
    check_int("R02", rotation[2], 0);
    check_int("R10", rotation[3], 16384);
    check_int("R11", rotation[4], 0);
    check_int("R12", rotation[5], 0);
    check_int("R20", rotation[6], 0);
    check_int("R21", rotation[7], 0);
    check_int("R22", rotation[8], 16384);
    // (x, y, z) = (100, 200, 300) turns to (-200, 100, 300)
    point = '{100, 200, 300};
    offset = '{0, 0, 0};
    model_t::transform(rotation, translation, offset, point, q);
    check_int("q_x", q[0], -200);
    check_int("q_y", q[1], 100);
    check_int("q_z", q[2], 300);

    // Check halfway from identity to 90 degrees about z
    $display("case interpolation with ties");
    // alpha = rnd(32768 * 16384, 16) = 8192
    // qi_w = 16384 + rnd(8192 * -4799, 14) = 16384 - 2400 = 13984, qi_z = rnd(8192 * 11585, 14) = 5793 (5792.5)
    // t_x = rnd(8192 * 101, 14) = 51 (50.5), t_y = -51 (-50.5)
    // n = rnd(13984^2, 14) + rnd(5793^2, 14) = 11936 + 2048 = 13984, f = 35168
    // qn_w = rnd(13984 * 35168, 15) = 15008, qn_z = rnd(5793 * 35168, 15) = 6217
    // P(z,z) = rnd(6217^2, 14) = 2359, P(w,z) = rnd(15008 * 6217, 14) = 5695
    // R00 = R11 = 16384 - 4718 = 11666, R01 = -11390, R10 = 11390
    send_pose(model, 1,
              model_t::pose_word(16384, 0, 0, 0), model_t::pose_word(0, 0, 0, 16384),
              model_t::pose_word(11585, 0, 0, 11585), model_t::pose_word(101, -101, 0, 0));
    check_int("alpha", model_t::alpha(32768, 16384), 8192);
    model.interpolate(1, 32768, rotation, translation);
    check_int("t_x", translation[0], 51);
    check_int("t_y", translation[1], -51);
    check_int("R00", rotation[0], 11666);
    check_int("R01", rotation[1], -11390);
    check_int("R10", rotation[3], 11390);
    check_int("R11", rotation[4], 11666);
    check_int("R22", rotation[8], 16384);
    // q_x = rnd(11666000, 14) + 51 = 712 + 51, q_y = rnd(11390000, 14) - 51 = 695 - 51
    point = '{1000, 0, 0};
    model_t::transform(rotation, translation, offset, point, q);
    check_int("q_x", q[0], 763);
    check_int("q_y", q[1], 644);
    // alpha clamps at 16384, which gives the end pose
    model.interpolate(1, 65535, rotation, translation);
    check_int("R01 at clamp", rotation[1], -16384);
    check_int("t_x at clamp", translation[0], 101);

    // Check coordinate saturation
    $display("case saturation");
    send_pose(model, 4,
              model_t::pose_word(16384, 0, 0, 0), model_t::pose_word(1000, 0, 0, 0),
              model_t::pose_word(16384, 0, 0, 0), model_t::pose_word(1000, 0, 0, 0));
    model.interpolate(4, 0, rotation, translation);
    // 32000 + 1000 = 33000 -> 32767, -32768 - 100 = -32868 -> -32768
    point = '{32000, -32768, 5};
    offset = '{0, 100, 0};
    model_t::transform(rotation, translation, offset, point, q);
    check_int("q_x", q[0], 32767);
    check_int("q_y", q[1], -32768);
    check_int("q_z", q[2], 5);

    // Check sort words
    $display("case sort word");
    // s = 2, m = 14, q = (-5, 37, 300), age 3, intensity 200:
    // k = (-2, 9, 75), offset binary (1FFE, 2009, 204B), l = (3, 1, 0), inverted intensity 55;
    // in hex, 204B << 49 | 2009 << 35 | 1FFE << 21 | 3 << 17 | 37 << 9 | 0 << 7 | 1 << 5 | 3 << 3
    q = '{-5, 37, 300};
    check("s=2", 128'(model_t::sort_word(2, q, 3, 200)), 128'h4097_004b_ffc6_6e38);
    // s = 6, m = 10: k = (-1, 0, 4), offset binary (1FF, 200, 204), l = (59, 37, 44);
    // in hex, 204 << 53 | 200 << 43 | 1FF << 33 | 3 << 29 | 37 << 21 | 2C << 15 | 25 << 9 | 3B << 3
    check("s=6", 128'(model_t::sort_word(6, q, 3, 200)), 128'h4090_03fe_66f6_4bd8);

    // Check three points in one voxel
    $display("case three points in one voxel");
    model = new();
    send_identity(model, 0);
    send_identity(model, 2);
    send_header(model, 2, 0, 1'b0);
    send_points(model, model_t::point_record(1, 1, 1, 100), model_t::point_record(-1, 0, 0, 77), 16'hFFFF);
    send_header(model, 0, 0, 1'b0);
    send_points(model, model_t::point_record(3, 3, 3, 10), model_t::point_record(4, 4, 4, 200), 16'hFFFF);
    check_count("voxels before flush", model.voxel_data.size(), 0);
    send_header(model, 0, 0, 1'b1);
    check_count("voxels", model.voxel_data.size(), 2);
    check_count("tiles closed", model.tiles_closed, 1);
    // key (-1, 0, 0) sorts first: rep (-1, 0, 0), intensity 77, age 2, mask 4, count 1
    check("voxel 0", model.voxel_data[0], 128'h0040_0109_3400_0000_03ff_fc00_0000_3fff);
    check_count("voxel 0 last", int'(model.voxel_last[0]), 0);
    // key (0, 0, 0): rep (4, 4, 4) is newest (age 0) and brightest, mask 5, count 3
    check("voxel 1", model.voxel_data[1], 128'h00c0_0143_2000_1000_1000_1000_0000_0000);
    check_count("voxel 1 last", int'(model.voxel_last[1]), 1);

    // Check an empty close
    $display("case empty close");
    send_header(model, 0, 0, 1'b1);
    check_count("voxels", model.voxel_data.size(), 2);
    check_count("tiles closed", model.tiles_closed, 1);

    // Check count saturation
    $display("case 256 points in one voxel");
    model = new();
    send_identity(model, 0);
    send_header(model, 0, 0, 1'b0);
    // point j = (j mod 16, j / 16, 0) with intensity j, all in voxel (0, 0, 0) at s = 4
    for (int j = 0; j < 256; j += 2)
      send_points(model, model_t::point_record(j % 16, j / 16, 0, j),
                  model_t::point_record((j + 1) % 16, (j + 1) / 16, 0, j + 1), 16'hFFFF);
    // the 256th record closes the tile: rep (15, 15, 0), intensity 255, mask 1, count 255
    check_count("voxels", model.voxel_data.size(), 1);
    check("voxel", model.voxel_data[0], 128'h3fc0_0043_fc00_0000_3c00_3c00_0000_0000);
    check_count("last", int'(model.voxel_last[0]), 1);
    // the 257th record opens a new tile, flushed with count 1
    send_points(model, model_t::point_record(0, 0, 0, 1), 64'h0, 16'h00FF);
    check_count("voxels before flush", model.voxel_data.size(), 1);
    send_header(model, 0, 0, 1'b1);
    check_count("voxels", model.voxel_data.size(), 2);
    check_count("count of second tile", int'(model.voxel_data[1][125:118]), 1);
    check_count("points accepted", model.points_accepted, 257);

    // Check an EDGE write mid-tile
    $display("case EDGE write mid-tile");
    model = new();
    send_identity(model, 0);
    send_header(model, 0, 0, 1'b0);
    send_points(model, model_t::point_record(40, 0, 0, 9), 64'h0, 16'h00FF);
    send_config(model, EDGE_ADDR, 64'd64);
    // 40 >>> 4 = 2: key (2, 0, 0), rep (40, 0, 0), intensity 9, mask 1, count 1
    check_count("voxels", model.voxel_data.size(), 1);
    check("voxel s=4", model.voxel_data[0], 128'h0040_0040_2400_0000_0000_a000_0000_0002);
    // the same column continues at s = 6: 40 >>> 6 = 0
    send_points(model, model_t::point_record(40, 0, 0, 9), 64'h0, 16'h00FF);
    send_header(model, 0, 0, 1'b1);
    check_count("voxels", model.voxel_data.size(), 2);
    check("voxel s=6", model.voxel_data[1], 128'h0040_0040_2400_0000_0000_a000_0000_0000);
    send_read(model, EDGE_ADDR);
    check("EDGE readback", model.readback_data[0], model_t::readback_beat(EDGE_ADDR, 64'd64));

    // Check illegal writes and reads
    $display("case illegal EDGE write");
    model = new();
    send_identity(model, 0);
    send_header(model, 0, 0, 1'b0);
    send_points(model, model_t::point_record(40, 0, 0, 9), 64'h0, 16'h00FF);
    send_config(model, EDGE_ADDR, 64'd12);
    check_count("voxels", model.voxel_data.size(), 0);
    send_read(model, STATUS_ADDR);
    send_read(model, EDGE_ADDR);
    check("STATUS after illegal EDGE", model.readback_data[0], model_t::readback_beat(STATUS_ADDR, 64'h0801));
    check("EDGE unchanged", model.readback_data[1], model_t::readback_beat(EDGE_ADDR, 64'd16));
    send_header(model, 0, 0, 1'b1);
    check("tile kept at s=4", model.voxel_data[0], 128'h0040_0040_2400_0000_0000_a000_0000_0002);
    send_config(model, STATUS_ADDR, 64'h1);
    send_read(model, STATUS_ADDR);
    check("STATUS cleared", model.readback_data[2], model_t::readback_beat(STATUS_ADDR, 64'h0800));
    send_read(model, 8'h50);
    send_read(model, STATUS_ADDR);
    check("read above 0x42", model.readback_data[3], model_t::readback_beat(8'h50, 64'h0));
    check("STATUS after read above 0x42", model.readback_data[4], model_t::readback_beat(STATUS_ADDR, 64'h0801));
    send_config(model, STATUS_ADDR, 64'h1);
    send_config(model, 8'h43, 64'h1);
    send_read(model, STATUS_ADDR);
    check("STATUS after write above 0x42", model.readback_data[5], model_t::readback_beat(STATUS_ADDR, 64'h0801));
    send_config(model, ORIGIN_ADDR, 64'hFFFF_0003_0002_0001);
    send_read(model, ORIGIN_ADDR);
    check("ORIGIN readback", model.readback_data[6], model_t::readback_beat(ORIGIN_ADDR, 64'h0000_0003_0002_0001));

    // Check reset and points before the first header
    $display("case reset");
    voxels_before = model.voxel_data.size();
    model.reset();
    send_points(model, model_t::point_record(1, 1, 1, 1), model_t::point_record(2, 2, 2, 2), 16'hFFFF);
    send_read(model, STATUS_ADDR);
    send_read(model, EDGE_ADDR);
    send_read(model, ORIGIN_ADDR);
    send_read(model, 8'd0);
    check("STATUS after reset", model.readback_data[7], model_t::readback_beat(STATUS_ADDR, 64'h0800));
    check("EDGE after reset", model.readback_data[8], model_t::readback_beat(EDGE_ADDR, 64'd16));
    check("ORIGIN after reset", model.readback_data[9], model_t::readback_beat(ORIGIN_ADDR, 64'h0));
    check("POSE[0] kept", model.readback_data[10], model_t::readback_beat(8'd0, model_t::pose_word(16384, 0, 0, 0)));
    send_header(model, 0, 0, 1'b0);
    send_points(model, model_t::point_record(100, 0, 0, 3), 64'h0, 16'h00FF);
    send_header(model, 0, 0, 1'b1);
    check_count("points discarded", model.points_discarded, 2);
    check_count("voxels from reset", model.voxel_data.size() - voxels_before, 1);
    check_count("count", int'(model.voxel_data[$][125:118]), 1);
    check_count("rep x", int'(model.voxel_data[$][57:42]), 100);

    // Check an ORIGIN write mid-tile
    $display("case ORIGIN write mid-tile");
    model = new();
    send_identity(model, 0);
    send_header(model, 0, 0, 1'b0);
    send_points(model, 64'h0, model_t::point_record(40, 0, 0, 9), 16'hFF00);
    check_count("record 1 alone", model.points_accepted, 1);
    send_config(model, ORIGIN_ADDR, model_t::pose_word(8, 0, 0, 0));
    check_count("voxels", model.voxel_data.size(), 1);
    check("voxel before ORIGIN", model.voxel_data[0], 128'h0040_0040_2400_0000_0000_a000_0000_0002);
    // 40 - 8 = 32: key (2, 0, 0), rep (32, 0, 0)
    send_points(model, model_t::point_record(40, 0, 0, 9), 64'h0, 16'h00FF);
    send_header(model, 0, 0, 1'b1);
    check("voxel after ORIGIN", model.voxel_data[1], 128'h0040_0040_2400_0000_0000_8000_0000_0002);

    // Check points moved by unwritten pose words
    $display("case unwritten pose words (one warning expected)");
    send_header(model, 9, 0, 1'b0);
    check_count("uses before points", model.unknown_pose_uses, 0);
    send_points(model, model_t::point_record(1, 1, 1, 1), model_t::point_record(2, 2, 2, 2), 16'hFFFF);
    check_count("uses", model.unknown_pose_uses, 2);

    // Check STATUS at W = 4
    $display("case W = 4");
    model = new(4);
    send_read(model, STATUS_ADDR);
    check("STATUS", model.readback_data[0], model_t::readback_beat(STATUS_ADDR, 64'h0400));

    $display("model self-test: %0d checks, %0d failures", checks, failures);
    if (failures != 0)
      $fatal(1, "model self-test FAILED");
    $display("model self-test PASSED");
    $finish;
  end

endmodule
