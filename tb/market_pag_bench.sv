// Market-PAG testbench stimulus and checks

`timescale 1ns / 1ps

module market_pag_bench #(
  parameter int W = 8
) (
  output logic         clk,
  output logic         rst_n,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out,
  output logic [127:0] pt_tdata,
  output logic [15:0]  pt_tkeep,
  output logic [1:0]   pt_tuser,
  output logic         pt_tlast,
  output logic         pt_tvalid,
  input  logic         pt_tready,
  input  logic [127:0] vx_tdata,
  input  logic [1:0]   vx_tuser,
  input  logic         vx_tlast,
  input  logic         vx_tvalid,
  output logic         vx_tready,
  output logic [287:0] cam_npu_in,
  input  logic [287:0] cam_npu_out
);

  import market_pag_model_pkg::*;
  import market_pag_tb_pkg::*;

  typedef market_pag_model model_t;

  localparam int RESET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_ERRORS = 20;
  localparam int SECTORS = 32;
  localparam int SECTOR_POINTS = 40;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [1:0]   user;
    logic         last;
    int           gap;
  } beat_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_DROPS,
    READY_LOW
  } ready_mode_t;

  typedef enum int {
    TRIGGER_NONE,
    TRIGGER_INPUT_BEAT,
    TRIGGER_VOXEL_BEAT,
    TRIGGER_VOXEL_LAST,
    TRIGGER_READBACK,
    TRIGGER_STALL
  } trigger_t;

  // run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  longint      max_cycles = 300000;

  model_t model;

  // cycle count and errors
  longint cycle = 0;
  int     errors = 0;
  longint last_progress = 0;
  bit     finished = 0;
  bit     clock_started = 0;

  // point stream driver
  beat_t  in_queue[$];
  beat_t  in_current;
  bit     in_presenting = 0;
  int     in_gap_left = 0;
  int     gap_percent = 0;
  int     gap_max = 0;
  bit     noise = 0;
  longint beats_accepted = 0;
  longint header_cycle[$];
  longint tile_start_cycle[$];
  longint tile_start_record[$];

  // voxel stream monitor
  ready_mode_t ready_mode = READY_ALWAYS;
  int     ready_percent = 100;
  int     drop_percent = 0;
  bit     ready_previous = 1;
  int     voxel_index = 0;
  int     readback_index = 0;
  bit     in_packet = 0;
  int     packet_beat = 0;
  longint voxels_received = 0;
  longint readbacks_received = 0;
  longint packets_received = 0;
  bit     hold_expected = 0;
  logic [127:0] hold_data = '0;
  logic [1:0]   hold_user = '0;
  logic         hold_last = 0;
  int     stall_cycles = 0;

  // reset sequencer
  bit     in_reset = 1;
  bit     reset_request = 0;
  int     reset_left = RESET_CYCLES - 1;
  longint reset_first_low = 1;
  longint reset_first_high = 0;
  int     resets_done = 0;
  int     first_transfers = 0;
  trigger_t reset_trigger = TRIGGER_NONE;
  longint trigger_value = 0;

  // pass-through history, newest first
  logic [287:0] cam_history[8] = '{default: '0};
  int     cam_driven = 0;
  int     passthrough_latency = 0;
  bit     passthrough_varied = 0;

  // bench image of the pose table, in stream order
  logic [63:0] pose_image[64] = '{default: '0};

  // world points by sector, current frame in cm
  real    scene[SECTORS][SECTOR_POINTS][3];

  // distinct-grid counter
  int     grid_index = 0;

  // Clock
  initial begin
    clk = 0;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Port start values
  initial begin
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    pt_tdata = '0;
    pt_tkeep = '0;
    pt_tuser = '0;
    pt_tlast = 0;
    pt_tvalid = 0;
    vx_tready = 0;
    cam_npu_in = '0;
  end

  // Report one error and stop after too many
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (errors == MAX_ERRORS)
      stop_run("too many errors");
  endfunction

  // Print the summary and end the run
  function automatic void stop_run(string reason);
    if (finished)
      return;
    finished = 1;
    $display("summary %s: %0d cycles, %0d beats in, %0d voxels and %0d readbacks out in %0d packets",
             test_name, cycle, beats_accepted, voxels_received, readbacks_received, packets_received);
    $display("summary %s: %0d resets after the first, %0d of all %0d releases followed by a transfer at edge j+4",
             test_name, resets_done, first_transfers, resets_done + 1);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && reason == "")
      $display("BENCH PASS");
    else if (reason == "")
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH FAIL %s: %s, %0d errors", test_name, reason, errors);
    $finish;
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Sample the outputs and drive the inputs at each falling edge. Since
  // pt_tready and vx_tvalid come from flops, the transfers of the coming
  // rising edge are known here and are taken into the model at once.

  // Skip a falling edge at time 0, which a clock that starts high gives
  // before any rising edge has applied the reset
  always @(posedge clk)
    clock_started <= 1;

  always @(negedge clk) begin
    if (!finished && clock_started)
      step();
  end

  function automatic void step();
    logic         sample_pt_tready;
    logic         sample_vx_tvalid;
    logic [127:0] sample_vx_tdata;
    logic [1:0]   sample_vx_tuser;
    logic         sample_vx_tlast;
    logic [287:0] sample_cam;
    logic         ready;
    logic         valid;
    bit           out_fire;
    bit           in_fire;

    cycle++;
    sample_pt_tready = pt_tready;
    sample_vx_tvalid = vx_tvalid;
    sample_vx_tdata = vx_tdata;
    sample_vx_tuser = vx_tuser;
    sample_vx_tlast = vx_tlast;
    sample_cam = cam_npu_out;

    // Check the ports around reset
    if (cycle >= reset_first_low && (in_reset || cycle <= reset_first_high + 2)) begin
      if (sample_pt_tready !== 1'b0)
        fail($sformatf("pt_tready is %b during reset (rst_n low from edge %0d)", sample_pt_tready, reset_first_low));
      if (sample_vx_tvalid !== 1'b0)
        fail($sformatf("vx_tvalid is %b during reset (rst_n low from edge %0d)", sample_vx_tvalid, reset_first_low));
    end else if (!in_reset && cycle == reset_first_high + 3) begin
      if (sample_pt_tready !== 1'b1)
        fail($sformatf("pt_tready is %b after edge %0d, so no transfer at edge j+4 = %0d", sample_pt_tready,
                       cycle, cycle + 1));
    end

    // Check the held voxel beat
    if (hold_expected) begin
      if (sample_vx_tvalid !== 1'b1)
        fail("vx_tvalid fell before its beat transferred");
      else if (sample_vx_tdata !== hold_data || sample_vx_tuser !== hold_user || sample_vx_tlast !== hold_last)
        fail($sformatf("voxel stream beat changed while held: %h/%0d/%b became %h/%0d/%b",
                       hold_data, hold_user, hold_last, sample_vx_tdata, sample_vx_tuser, sample_vx_tlast));
    end
    if (!in_reset && cycle > reset_first_high + 2 && ^{sample_pt_tready, sample_vx_tvalid} === 1'bx)
      fail("pt_tready or vx_tvalid is unknown");

    check_passthrough(sample_cam);

    // Drive vx_tready
    case (ready_mode)
      READY_ALWAYS: ready = 1;
      READY_RANDOM: ready = ($urandom_range(99) < ready_percent);
      READY_DROPS:  ready = !ready_previous || ($urandom_range(99) >= drop_percent);
      default:      ready = 0;
    endcase
    ready_previous = ready;
    vx_tready = ready;
    out_fire = (sample_vx_tvalid === 1'b1) && ready;
    if (out_fire)
      take_output(sample_vx_tdata, sample_vx_tuser, sample_vx_tlast);
    if (sample_vx_tvalid === 1'b1 && !ready)
      stall_cycles++;
    else
      stall_cycles = 0;
    if (reset_trigger == TRIGGER_STALL && stall_cycles >= trigger_value)
      reset_request = 1;

    // Drive the point stream
    if (!in_presenting && in_queue.size() > 0) begin
      in_current = in_queue.pop_front();
      in_presenting = 1;
      in_gap_left = in_current.gap;
    end
    valid = 0;
    if (in_presenting) begin
      if (in_gap_left > 0)
        in_gap_left--;
      else
        valid = 1;
    end
    pt_tvalid = valid;
    if (valid) begin
      pt_tdata = in_current.data;
      pt_tkeep = in_current.keep;
      pt_tuser = in_current.user;
      pt_tlast = noise ? 1'($urandom) : in_current.last;
    end else begin
      pt_tdata = random128();
      pt_tkeep = 16'($urandom);
      pt_tuser = 2'($urandom);
      pt_tlast = 1'($urandom);
    end
    in_fire = valid && (sample_pt_tready === 1'b1);
    if (in_fire && !in_reset && cycle == reset_first_high + 3)
      first_transfers++;
    if (in_fire) begin
      in_presenting = 0;
      take_input(in_current);
    end

    // Sequence reset
    if (in_reset) begin
      if (reset_left > 0) begin
        reset_left--;
      end else begin
        in_reset = 0;
        rst_n = 1;
        reset_first_high = cycle + 1;
      end
    end else if (reset_request) begin
      start_reset();
    end

    // Expect the beat to hold unless it transfers or reset is sampled
    hold_expected = (sample_vx_tvalid === 1'b1) && !ready && rst_n;
    hold_data = sample_vx_tdata;
    hold_user = sample_vx_tuser;
    hold_last = sample_vx_tlast;

    // Drive the pass-through bus
    for (int d = 7; d > 0; d--)
      cam_history[d] = cam_history[d - 1];
    cam_history[0] = {random128(), random128(), 32'($urandom)};
    cam_npu_in = cam_history[0];
    cam_driven++;

    // Watch for progress
    if (cycle - last_progress > WATCHDOG_CYCLES)
      stop_run($sformatf("watchdog, no transfer for %0d cycles: %0d input beats queued, %0d voxels and %0d readbacks outstanding, ready mode %s",
                         WATCHDOG_CYCLES, in_queue.size() + in_presenting, model.voxel_data.size() - voxel_index,
                         model.readback_data.size() - readback_index, ready_mode.name()));
    if (cycle >= max_cycles)
      stop_run($sformatf("cycle limit %0d reached", max_cycles));
    if (cycle % 20000 == 0)
      $display("progress %s: cycle %0d, %0d beats in, %0d voxels and %0d readbacks out, %0d input beats queued",
               test_name, cycle, beats_accepted, voxels_received, readbacks_received, in_queue.size());
  endfunction

  // Check late in the cycle that the outputs did not follow this cycle's inputs
  always @(negedge clk) begin
    logic         early_pt_tready;
    logic         early_vx_tvalid;
    logic [127:0] early_vx_tdata;
    early_pt_tready = pt_tready;
    early_vx_tvalid = vx_tvalid;
    early_vx_tdata = vx_tdata;
    #(period_ns / 4.0);
    if (!finished && cycle > 2 && (pt_tready !== early_pt_tready || vx_tvalid !== early_vx_tvalid || vx_tdata !== early_vx_tdata))
      fail("pt_tready, vx_tvalid or vx_tdata changed between clock edges, after the bench drove its inputs");
  end

  // Assert rst_n at the coming edge and drop what the block discards
  function automatic void start_reset();
    rst_n = 0;
    in_reset = 1;
    reset_request = 0;
    reset_trigger = TRIGGER_NONE;
    reset_left = RESET_CYCLES - 1;
    reset_first_low = cycle + 1;
    resets_done++;
    $display("reset %0d: rst_n low from edge %0d, %0d voxels and %0d readbacks dropped", resets_done,
             reset_first_low, model.voxel_data.size() - voxel_index, model.readback_data.size() - readback_index);
    model.reset();
    voxel_index = model.voxel_data.size();
    readback_index = model.readback_data.size();
    in_packet = 0;
    packet_beat = 0;
  endfunction

  // Compare the bus with the input of two edges before
  function automatic void check_passthrough(logic [287:0] sample);
    int latency;
    if (cam_driven < 3)
      return;
    latency = 0;
    for (int d = 7; d >= 1; d--) begin
      if (sample === cam_history[d - 1])
        latency = d;
    end
    if (latency != 2) begin
      passthrough_varied = 1;
      fail($sformatf("cam_npu_out does not equal cam_npu_in of two edges before (latency found: %0d)", latency));
    end
    passthrough_latency = latency;
  endfunction

  // Take an accepted point-stream beat into the model
  function automatic void take_input(beat_t beat);
    beats_accepted++;
    last_progress = cycle;
    if (beat.user == BEAT_HEADER)
      header_cycle.push_back(cycle + 1);
    if (beat.user != BEAT_POINT) begin
      model.put_beat(beat.data, beat.keep, beat.user, beat.last);
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (beat.keep[8*r] !== 1'b1)
          continue;
        if (model.header_seen && model.tile_words.size() == 0) begin
          tile_start_cycle.push_back(cycle + 1);
          tile_start_record.push_back(model.points_accepted);
        end
        model.put_beat(beat.data, 16'h0001 << (8*r), BEAT_POINT, beat.last);
      end
    end
    if (reset_trigger == TRIGGER_INPUT_BEAT && beats_accepted == trigger_value)
      reset_request = 1;
  endfunction

  // Compare a transferred voxel-stream beat with the model
  function automatic void take_output(logic [127:0] data, logic [1:0] user, logic last);
    last_progress = cycle;
    if (user == 2'd0) begin
      voxels_received++;
      if (voxel_index >= model.voxel_data.size()) begin
        fail($sformatf("unexpected voxel beat %s last %b", voxel_text(data), last));
      end else begin
        if (data !== model.voxel_data[voxel_index] || last !== model.voxel_last[voxel_index])
          fail($sformatf("voxel %0d (packet %0d beat %0d): expected %s last %b, got %s last %b",
                         voxel_index, packets_received, packet_beat,
                         voxel_text(model.voxel_data[voxel_index]), model.voxel_last[voxel_index],
                         voxel_text(data), last));
        voxel_index++;
      end
      if ((reset_trigger == TRIGGER_VOXEL_BEAT && packet_beat == trigger_value)
          || (reset_trigger == TRIGGER_VOXEL_LAST && last === 1'b1))
        reset_request = 1;
      if (last === 1'b1) begin
        packets_received++;
        in_packet = 0;
        packet_beat = 0;
      end else begin
        in_packet = 1;
        packet_beat++;
      end
    end else if (user == 2'd1) begin
      readbacks_received++;
      if (in_packet)
        fail($sformatf("readback beat inside the voxel packet of tile %0d, after its beat %0d", packets_received,
                       packet_beat));
      if (last !== 1'b1)
        fail("readback beat without vx_tlast");
      if (readback_index >= model.readback_data.size()) begin
        fail($sformatf("unexpected readback beat %h", data));
      end else begin
        if (data !== model.readback_data[readback_index])
          fail($sformatf("readback %0d: expected address %02h data %h, got address %02h data %h (beat %h)",
                         readback_index, model.readback_data[readback_index][71:64],
                         model.readback_data[readback_index][63:0], data[71:64], data[63:0], data));
        readback_index++;
      end
      if (reset_trigger == TRIGGER_READBACK)
        reset_request = 1;
    end else begin
      fail($sformatf("vx_tuser %b on a transferred beat", user));
    end
  endfunction

  // Stimulus

  function automatic int pick_gap();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      return $urandom_range(gap_max, 1);
    return 0;
  endfunction

  function automatic void push_beat(logic [127:0] data, logic [15:0] keep, logic [1:0] user, logic last);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.user = user;
    beat.last = last;
    beat.gap = pick_gap();
    in_queue.push_back(beat);
  endfunction

  function automatic void push_header(int age, int offset, bit close);
    push_beat(model_t::header_beat(age, offset, close) | (random128() & ~128'h1_FFFF_000F & {128{noise}}),
              16'($urandom), BEAT_HEADER, 1'b0);
  endfunction

  function automatic void push_config(logic [7:0] address, logic [63:0] data);
    push_beat(model_t::config_beat(address, data) | (random128() & {64'h0, 56'hFF_FFFF_FFFF_FFFF, 8'h0} & {128{noise}}),
              noise ? 16'($urandom) : 16'hFFFF, BEAT_CONFIG, 1'b1);
    if (address < 64)
      pose_image[address[5:0]] = data;
  endfunction

  function automatic void push_read(logic [7:0] address);
    push_beat(model_t::read_beat(address) | (random128() & ~128'hFF & {128{noise}}),
              noise ? 16'($urandom) : 16'hFFFF, BEAT_READ, 1'b1);
  endfunction

  // Pack records two to a beat, the last one alone with tkeep 00FF
  function automatic void push_records(logic [63:0] records[$]);
    int count;
    count = records.size();
    for (int i = 0; i < count; i += 2) begin
      if (i + 1 < count)
        push_beat({records[i + 1], records[i]}, 16'hFFFF, BEAT_POINT, (i + 2 == count));
      else
        push_beat({64'($urandom) << 32 | 64'($urandom), records[i]}, 16'h00FF, BEAT_POINT, 1'b1);
    end
  endfunction

  function automatic logic [63:0] record(int x, int y, int z, int intensity);
    return model_t::point_record(x, y, z, intensity) | (64'($urandom_range(255)) << 56);
  endfunction

  // Make the record whose sort word at edge 64 holds fields in bits 62 to 3
  function automatic logic [63:0] field_record(logic [59:0] fields);
    return record((int'(fields[39:30]) - 512) * 64 + int'(fields[5:0]),
                  (int'(fields[49:40]) - 512) * 64 + int'(fields[11:6]),
                  (int'(fields[59:50]) - 512) * 64 + int'(fields[17:12]), 255 - int'(fields[25:18]));
  endfunction

  function automatic void write_channel(int channel, pose_t start_pose, pose_t end_pose, int reciprocal, real scale);
    push_config(8'(4*channel), model_t::pose_word(clamp16(16384.0 * scale * start_pose.q[0]),
                                                  clamp16(16384.0 * scale * start_pose.q[1]),
                                                  clamp16(16384.0 * scale * start_pose.q[2]),
                                                  clamp16(16384.0 * scale * start_pose.q[3])));
    push_config(8'(4*channel + 1), model_t::pose_word(clamp16(start_pose.t[0]), clamp16(start_pose.t[1]),
                                                      clamp16(start_pose.t[2]), reciprocal));
    push_config(8'(4*channel + 2), model_t::pose_word(clamp16(16384.0 * scale * end_pose.q[0]),
                                                      clamp16(16384.0 * scale * end_pose.q[1]),
                                                      clamp16(16384.0 * scale * end_pose.q[2]),
                                                      clamp16(16384.0 * scale * end_pose.q[3])));
    push_config(8'(4*channel + 3), model_t::pose_word(clamp16(end_pose.t[0]), clamp16(end_pose.t[1]),
                                                      clamp16(end_pose.t[2]), $urandom_range(65535)));
  endfunction

  // Write every channel from a vehicle driving and turning, some quaternions off unit length
  function automatic void write_driving_poses(real speed, real yaw_rate);
    real scale;
    for (int c = 0; c < 16; c++) begin
      scale = 1.0;
      if (c % 5 == 3)
        scale = 1.02;
      if (c % 7 == 5)
        scale = 0.985;
      write_channel(c, vehicle_pose(-(c + 1.0), speed, yaw_rate), vehicle_pose(-real'(c), speed, yaw_rate),
                    SWEEP_RECIPROCAL, scale);
    end
  endfunction

  // Write the identity pose, with a translation, to every channel
  function automatic void write_identity_poses(int tx, int ty, int tz);
    pose_t pose;
    pose.q = '{1.0, 0.0, 0.0, 0.0};
    pose.t = '{real'(tx), real'(ty), real'(tz)};
    for (int c = 0; c < 16; c++)
      write_channel(c, pose, pose, SWEEP_RECIPROCAL, 1.0);
  endfunction

  // Read a channel's pose back from the bench image
  function automatic void image_pose(int channel, int offset, output real r[9], output real t[3]);
    pose_t start_pose;
    pose_t end_pose;
    real alpha;
    for (int k = 0; k < 4; k++) begin
      start_pose.q[k] = real'($signed(pose_image[4*channel][16*k +: 16])) / 16384.0;
      end_pose.q[k] = real'($signed(pose_image[4*channel + 2][16*k +: 16])) / 16384.0;
    end
    for (int a = 0; a < 3; a++) begin
      start_pose.t[a] = real'($signed(pose_image[4*channel + 1][16*a +: 16]));
      end_pose.t[a] = real'($signed(pose_image[4*channel + 3][16*a +: 16]));
    end
    alpha = real'(offset) * real'(pose_image[4*channel + 1][63:48]) / 1073741824.0;
    if (alpha > 1.0)
      alpha = 1.0;
    column_pose(start_pose, end_pose, alpha, r, t);
  endfunction

  // Place world points in sectors around the vehicle
  function automatic void build_scene();
    real azimuth;
    real range;
    for (int s = 0; s < SECTORS; s++) begin
      for (int j = 0; j < SECTOR_POINTS; j++) begin
        azimuth = 2.0 * PI * (real'(s) + real'($urandom_range(999)) / 1000.0) / real'(SECTORS);
        range = 400.0 + real'($urandom_range(2600));
        scene[s][j][0] = range * $cos(azimuth);
        scene[s][j][1] = range * $sin(azimuth);
        scene[s][j][2] = -150.0 + real'($urandom_range(400));
      end
    end
  endfunction

  // Queue a column that sees points of one sector of the scene
  function automatic int push_scene_column(int age, int sector, int points, bit close);
    int offset;
    real r[9];
    real t[3];
    real world[3];
    int point[3];
    int pick;
    logic [63:0] records[$];
    offset = sector * (SWEEP_UNITS / SECTORS) + $urandom_range(SWEEP_UNITS / SECTORS - 1);
    image_pose(age, offset, r, t);
    for (int i = 0; i < points; i++) begin
      pick = $urandom_range(SECTOR_POINTS - 1);
      for (int a = 0; a < 3; a++)
        world[a] = scene[sector][pick][a] + real'($urandom_range(4)) - 2.0;
      sensor_point(r, t, world, point);
      records.push_back(record(point[0], point[1], point[2], $urandom_range(255)));
    end
    push_header(age, offset, close);
    push_records(records);
    return points;
  endfunction

  // Queue a column of points on a grid, each in a voxel of its own at edge 4 or more
  function automatic void push_grid_column(int age, int points);
    logic [63:0] records[$];
    for (int i = 0; i < points; i++) begin
      records.push_back(record((grid_index % 64) * 8 - 256, ((grid_index / 64) % 64) * 8 - 256,
                               (grid_index / 4096) * 8 - 512, $urandom_range(255)));
      grid_index++;
    end
    push_header(age, $urandom_range(SWEEP_UNITS), 0);
    push_records(records);
  endfunction

  // Queue a column of random points in a box
  function automatic void push_random_column(int age, int points, int extent, bit close);
    logic [63:0] records[$];
    for (int i = 0; i < points; i++)
      records.push_back(record($urandom_range(2 * extent) - extent, $urandom_range(2 * extent) - extent,
                               $urandom_range(extent) - extent / 2, $urandom_range(255)));
    push_header(age, $urandom_range(65535), close);
    push_records(records);
  endfunction

  function automatic void push_flush();
    push_header($urandom_range(15), $urandom_range(SWEEP_UNITS), 1);
  endfunction

  // Scenario steps

  function automatic void phase(string name);
    $display("phase %s at cycle %0d: %s", test_name, cycle, name);
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (in_queue.size() != 0 || in_presenting)
      @(posedge clk);
  endtask

  // Wait for every expected beat, then stay quiet to catch extra ones
  task automatic drain(int quiet = 600);
    wait_sent();
    while (in_reset || voxel_index < model.voxel_data.size() || readback_index < model.readback_data.size())
      @(posedge clk);
    repeat (quiet) @(posedge clk);
  endtask

  // Queue a beat count so that a trigger can name a future beat
  function automatic longint beats_pending();
    return beats_accepted + longint'(in_queue.size()) + longint'(in_presenting);
  endfunction

  // Reset at a coming event, or after 5000 cycles if it never comes
  task automatic reset_on(trigger_t trigger, longint value);
    int resets_before;
    longint armed;
    resets_before = resets_done;
    armed = cycle;
    trigger_value = value;
    reset_trigger = trigger;
    while (resets_done == resets_before || in_reset) begin
      @(posedge clk);
      if (resets_done == resets_before && cycle - armed == 5000) begin
        if (test_name == "reset")
          fail($sformatf("reset trigger %s %0d did not come", trigger.name(), value));
        else
          $display("reset trigger %s %0d did not come, reset now", trigger.name(), value);
        reset_request = 1;
      end
    end
  endtask

  task automatic reset_now();
    int resets_before;
    resets_before = resets_done;
    reset_request = 1;
    while (resets_done == resets_before || in_reset)
      @(posedge clk);
  endtask

  // Return the rate over the tiles started between two tile-start entries
  function automatic real tile_rate(int first, int last, output longint points, output longint cycles);
    points = tile_start_record[last] - tile_start_record[first];
    cycles = tile_start_cycle[last] - tile_start_cycle[first];
    return real'(points) / real'(cycles);
  endfunction

  // Check one point per cycle over whole tiles, at W = 8
  function automatic real check_rate(string label, int first, int last);
    longint points;
    longint cycles;
    real rate;
    if (last - first < 2) begin
      fail($sformatf("%s: only %0d tile starts to measure", label, last - first + 1));
      return 0.0;
    end
    rate = tile_rate(first, last, points, cycles);
    $display("rate %s: %0d points in %0d cycles over %0d whole tiles, %0.4f points per cycle",
             label, points, cycles, last - first, rate);
    if (W == 8 && points < cycles) begin
      fail($sformatf("%s: %0d points in %0d cycles is below one point per cycle", label, points, cycles));
      for (int t = first + 1; t <= last; t++)
        $display("  tile start %0d: record %0d at edge %0d, %0d points in %0d cycles since the previous start",
                 t - first, tile_start_record[t], tile_start_cycle[t], tile_start_record[t] - tile_start_record[t - 1],
                 tile_start_cycle[t] - tile_start_cycle[t - 1]);
    end
    return rate;
  endfunction

  // Count expected voxels from an index on that match a field value
  function automatic int count_expected(int first, string field, int value);
    int count;
    logic [127:0] beat;
    count = 0;
    for (int v = first; v < model.voxel_data.size(); v++) begin
      beat = model.voxel_data[v];
      case (field)
        "mask":    count += (beat[117:102] == 16'(value));
        "ages":    count += ($countones(beat[117:102]) >= value);
        "count":   count += (beat[125:118] == 8'(value));
        "extreme": count += ($signed(beat[57:42]) == value || $signed(beat[73:58]) == value
                             || $signed(beat[89:74]) == value);
        "below":   count += ($signed(beat[57:42]) < value && $signed(beat[73:58]) < value
                             && $signed(beat[89:74]) < value);
        default:   count += 0;
      endcase
    end
    return count;
  endfunction

  // Fail when the stimulus did not produce a case it was built for
  function automatic void expect_stimulus(string what, int count);
    $display("stimulus: %0d voxels with %s", count, what);
    if (count == 0)
      fail($sformatf("stimulus fault: no voxel with %s", what));
  endfunction

  // Tests

  task automatic test_workload();
    int points;
    int target;
    int sector;
    int first_tile;
    int first_voxel;
    int ages[4];
    real rate;

    phase("driving scene, columns of 16 to 128 points, four sweep ages, output always ready");
    write_driving_poses(60.0, 0.05);
    drain(50);
    first_voxel = model.voxel_data.size();
    first_tile = tile_start_cycle.size();
    target = 160 * 256 + 200;
    points = 0;
    sector = 0;
    ages = '{0, 1, 2, 3};
    while (points < target) begin
      ages.shuffle();
      foreach (ages[k])
        points += push_scene_column(ages[k], sector, 16 + 2 * $urandom_range(56), 0);
      sector = (sector + 1) % SECTORS;
    end
    push_flush();
    wait_sent();

    // Measure from the second tile to the last tile start
    rate = check_rate("workload", first_tile + 1, tile_start_cycle.size() - 1);
    $display("FIGURE points_per_cycle %0.4f", rate);
    drain();
    if (passthrough_varied)
      fail("pass-through latency varied during the run");
    $display("FIGURE passthrough_latency_cycles %0d", passthrough_latency);
    expect_stimulus("points of two or more sweep ages", count_expected(first_voxel, "ages", 2));
    expect_stimulus("points of four sweep ages", count_expected(first_voxel, "ages", 4));
  endtask

  task automatic test_distinct();
    int first_tile;
    int first_voxel;

    phase("points on a grid, one per voxel, no read request, output always ready");
    write_identity_poses(0, 0, 0);
    push_config(EDGE_ADDR, 64'd4);
    drain(50);
    first_tile = tile_start_cycle.size();
    first_voxel = model.voxel_data.size();
    while (grid_index < 80 * 256 + 200)
      push_grid_column($urandom_range(15), 16 + 2 * $urandom_range(56));
    push_flush();
    wait_sent();
    void'(check_rate("distinct", first_tile + 1, tile_start_cycle.size() - 1));
    drain();

    // Check that the stimulus kept every point in a voxel of its own
    for (int v = first_voxel; v < model.voxel_data.size(); v++) begin
      if (model.voxel_data[v][125:118] != 8'd1) begin
        fail($sformatf("stimulus fault: voxel %0d holds %0d points", v, model.voxel_data[v][125:118]));
        break;
      end
    end
  endtask

  task automatic test_backpressure();
    int sector;

    write_driving_poses(60.0, 0.05);
    sector = 0;
    for (int step = 0; step < 6; step++) begin
      case (step)
        0: begin
          phase("vx_tready single-cycle drops, 20%");
          ready_mode = READY_DROPS;
          drop_percent = 20;
        end
        1: begin
          phase("vx_tready random, 70% high");
          ready_mode = READY_RANDOM;
          ready_percent = 70;
        end
        2: begin
          phase("vx_tready random, 40% high, input gaps");
          ready_percent = 40;
          gap_percent = 20;
          gap_max = 3;
        end
        3: begin
          phase("vx_tready single-cycle drops, 50%, reads between columns");
          ready_mode = READY_DROPS;
          drop_percent = 50;
          gap_percent = 0;
        end
        4: begin
          phase("vx_tready random, 15% high, input gaps");
          ready_mode = READY_RANDOM;
          ready_percent = 15;
          gap_percent = 30;
          gap_max = 5;
        end
        default: begin
          phase("vx_tready random, 90% high, short columns");
          gap_percent = 0;
          ready_mode = READY_RANDOM;
          ready_percent = 90;
        end
      endcase
      for (int c = 0; c < 50; c++) begin
        void'(push_scene_column($urandom_range(3), sector, (step == 5) ? $urandom_range(20, 1) : $urandom_range(100, 16), 0));
        sector = (sector + 1) % SECTORS;
        if (step == 3 && c % 3 == 0)
          push_read($urandom_range(1) ? 8'(STATUS_ADDR) : 8'($urandom_range(63)));
      end
      push_flush();
      drain(100);
    end
  endtask

  task automatic test_columns();
    int first_tile;
    int first_header;
    int records;
    logic [63:0] pair[$];
    longint cycles;

    write_driving_poses(60.0, 0.05);
    drain(50);

    phase("back-to-back columns of 16 points");
    first_tile = tile_start_cycle.size();
    for (int c = 0; c < 16 * 30 + 4; c++)
      void'(push_scene_column(c % 4, (c / 4) % SECTORS, 16, 0));
    wait_sent();
    void'(check_rate("16-point columns", first_tile + 1, tile_start_cycle.size() - 1));
    push_flush();
    drain(100);

    phase("short columns of 1 to 15 points");
    first_header = header_cycle.size();
    for (int c = 0; c < 320; c++)
      void'(push_scene_column($urandom_range(15), c % SECTORS, $urandom_range(15, 1), 0));
    wait_sent();
    cycles = header_cycle[header_cycle.size() - 1] - header_cycle[first_header + 16];
    $display("rate short columns: %0d columns in %0d cycles, %0.2f cycles per column",
             header_cycle.size() - 1 - (first_header + 16), cycles,
             real'(cycles) / real'(header_cycle.size() - 1 - (first_header + 16)));
    if (W == 8 && real'(cycles) > 16.25 * real'(header_cycle.size() - 1 - (first_header + 16)))
      fail("short columns take more than 16 cycles each");
    push_flush();
    drain(100);

    phase("odd columns, tkeep 00FF on the last beat");
    for (int c = 0; c < 80; c++)
      void'(push_scene_column($urandom_range(7), c % SECTORS, 2 * $urandom_range(40) + 1, c % 9 == 0));
    push_flush();
    drain(100);

    phase("beats with tkeep 0000, FF00, and other bits");
    gap_percent = 10;
    gap_max = 2;
    for (int c = 0; c < 80; c++) begin
      push_header($urandom_range(15), $urandom_range(SWEEP_UNITS), c % 11 == 0);
      records = $urandom_range(30);
      for (int b = 0; b < records; b++) begin
        logic [15:0] keep;
        case ($urandom_range(7))
          0: keep = 16'h0000;
          1: keep = 16'hFF00;
          2: keep = 16'h00FF;
          3: keep = 16'h0101;
          4: keep = 16'hFEFE;
          5: keep = 16'h0100;
          6: keep = 16'($urandom);
          default: keep = 16'hFFFF;
        endcase
        push_beat({record($urandom_range(4000) - 2000, $urandom_range(4000) - 2000, $urandom_range(400) - 200, $urandom_range(255)),
                   record($urandom_range(4000) - 2000, $urandom_range(4000) - 2000, $urandom_range(400) - 200, $urandom_range(255))},
                  keep, BEAT_POINT, b == records - 1);
      end
    end
    push_flush();
    drain(100);
    gap_percent = 0;

    phase("headers without points, columns of one point, long columns");
    for (int c = 0; c < 60; c++) begin
      case ($urandom_range(3))
        0: push_header($urandom_range(15), $urandom_range(SWEEP_UNITS), 0);
        1: void'(push_scene_column($urandom_range(15), c % SECTORS, 1, 0));
        2: void'(push_scene_column($urandom_range(15), c % SECTORS, $urandom_range(300, 200), 0));
        default: void'(push_scene_column($urandom_range(15), c % SECTORS, 0, $urandom_range(1)));
      endcase
    end
    push_flush();
    drain();
  endtask

  task automatic test_pose_write();
    int channel;
    int word;
    logic [63:0] value;
    pose_t start_pose;
    pose_t end_pose;
    int column_beats;

    write_driving_poses(60.0, 0.05);
    drain(50);

    for (int pass = 0; pass < 4; pass++) begin
      phase($sformatf("pose writes 0 to 20 beats behind a header for the same channel, pass %0d", pass));
      gap_percent = 15 * (pass % 3);
      ready_mode = (pass == 3) ? READY_DROPS : READY_ALWAYS;
      drop_percent = 40;
      gap_max = 2;
      for (int distance = 0; distance <= 20; distance++) begin
        channel = (distance + 5 * pass) % 16;
        word = distance % 4;
        // Build a changed pose word of the same kind
        start_pose = vehicle_pose(-(channel + 1.0) - 0.3 * real'(distance + 1), 60.0, 0.08);
        end_pose = vehicle_pose(-real'(channel) + 0.2 * real'(distance + 1), 60.0, 0.08);
        case (word)
          0: value = model_t::pose_word(clamp16(16384.0 * start_pose.q[0]), clamp16(16384.0 * start_pose.q[1]),
                                        clamp16(16384.0 * start_pose.q[2]), clamp16(16384.0 * start_pose.q[3]));
          1: value = model_t::pose_word(clamp16(start_pose.t[0]) + 37, clamp16(start_pose.t[1]) - 21,
                                        clamp16(start_pose.t[2]), SWEEP_RECIPROCAL + 3000 * (distance % 3));
          2: value = model_t::pose_word(clamp16(16384.0 * end_pose.q[0]), clamp16(16384.0 * end_pose.q[1]),
                                        clamp16(16384.0 * end_pose.q[2]), clamp16(16384.0 * end_pose.q[3]));
          default: value = model_t::pose_word(clamp16(end_pose.t[0]) - 55, clamp16(end_pose.t[1]) + 44,
                                              clamp16(end_pose.t[2]) + 7, 0);
        endcase

        // Column on the channel, then columns of other channels, with the write at the distance
        begin
          beat_t column[$];
          beat_t saved[$];
          saved = in_queue;
          in_queue.delete();
          void'(push_scene_column(channel, distance % SECTORS, 2 * $urandom_range(12, 2), 0));
          void'(push_scene_column((channel + 1) % 16, distance % SECTORS, $urandom_range(6, 1), 0));
          void'(push_scene_column((channel + 5) % 16, distance % SECTORS, 2 * $urandom_range(10, 4), 0));
          column = in_queue;
          in_queue = saved;
          column_beats = column.size();
          for (int b = 0; b < column_beats; b++) begin
            in_queue.push_back(column[b]);
            if (b == distance)
              push_config(8'(4*channel + word), value);
          end
          if (distance >= column_beats)
            push_config(8'(4*channel + word), value);
        end

        // Use the new word, then read it back
        void'(push_scene_column(channel, (distance + 3) % SECTORS, 2 * $urandom_range(20, 8), 0));
        push_read(8'(4*channel + word));
        if (distance % 4 == 3)
          push_flush();
        if (distance % 7 == 6)
          drain(50);
      end
      push_flush();
      drain(100);
    end
    gap_percent = 0;
    ready_mode = READY_ALWAYS;

    phase("pose write right before a header, and behind short columns");
    for (int k = 0; k < 12; k++) begin
      channel = $urandom_range(15);
      for (int c = 0; c < 4; c++)
        void'(push_scene_column(channel, k % SECTORS, $urandom_range(2), 0));
      write_channel(channel, vehicle_pose(-(channel + 1.0) + 0.1 * k, 50.0, -0.06),
                    vehicle_pose(-real'(channel) + 0.1 * k, 50.0, -0.06), SWEEP_RECIPROCAL - 100 * k, 1.0);
      void'(push_scene_column(channel, k % SECTORS, $urandom_range(40, 4), k % 3 == 0));
      for (int n = 0; n < 4; n++)
        push_read(8'(4*channel + n));
    end
    push_flush();
    drain(100);

    phase("readback of every pose word");
    for (int n = 0; n < 64; n++)
      push_read(8'(n));
    drain(100);
  endtask

  // Bring the block to a random busy state
  function automatic void push_busy_traffic(int columns);
    for (int c = 0; c < columns; c++) begin
      void'(push_scene_column($urandom_range(7), $urandom_range(SECTORS - 1), $urandom_range(60, 1), $urandom_range(9) == 0));
      if ($urandom_range(5) == 0)
        push_read($urandom_range(1) ? 8'(STATUS_ADDR) : 8'($urandom_range(63)));
    end
  endfunction

  task automatic test_reset();
    longint header_beat;
    int sector;

    write_driving_poses(60.0, 0.05);
    drain(50);
    sector = 0;

    // A 16-point column has 9 beats, a 7-point one 5
    for (int shape = 0; shape < 3; shape++) begin
      phase($sformatf("reset at each beat of a %0d-point column, the rest of the column follows without its header",
                      shape == 1 ? 7 : 16));
      ready_mode = READY_DROPS;
      drop_percent = 30;
      gap_percent = (shape == 2) ? 30 : 0;
      gap_max = 3;
      for (int b = 0; b <= ((shape == 1) ? 4 : 8); b++) begin
        push_busy_traffic($urandom_range(3));
        header_beat = beats_pending() + 1;
        void'(push_scene_column(b % 4, sector, (shape == 1) ? 7 : 16, 0));
        void'(push_scene_column((b + 1) % 4, sector, $urandom_range(80, 16), 0));
        push_busy_traffic(2);
        push_flush();
        sector = (sector + 1) % SECTORS;
        reset_on(TRIGGER_INPUT_BEAT, header_beat + b);
        drain(50);
      end
    end
    gap_percent = 0;

    phase("reset at voxel beats of a packet, input busy");
    ready_mode = READY_ALWAYS;
    for (int b = 0; b < 16; b++) begin
      ready_mode = (b % 2 == 0) ? READY_ALWAYS : READY_DROPS;
      for (int c = 0; c < 6; c++)
        void'(push_scene_column(c % 4, sector, 48, 0));
      push_flush();
      push_busy_traffic(6);
      push_flush();
      sector = (sector + 1) % SECTORS;
      case (b)
        6, 14: reset_on(TRIGGER_VOXEL_LAST, 0);
        7, 15: begin
          drain(20);
          push_busy_traffic(3);
          push_read(8'(STATUS_ADDR));
          push_read(8'(EDGE_ADDR));
          reset_on(TRIGGER_READBACK, 0);
        end
        default: reset_on(TRIGGER_VOXEL_BEAT, (b < 6) ? b : 3 * b - 12);
      endcase
      drain(50);
    end

    phase("reset while the voxel stream is held, regions full");
    ready_mode = READY_LOW;
    for (int c = 0; c < 30; c++)
      void'(push_scene_column(c % 4, c % SECTORS, 60, 0));
    reset_on(TRIGGER_STALL, 400);
    ready_mode = READY_ALWAYS;
    drain(50);

    phase("registers return to reset values");
    push_config(EDGE_ADDR, 64'd32);
    push_config(ORIGIN_ADDR, 64'h0000_0123_fedc_0456);
    push_config(8'h55, 64'd1);
    push_read(8'(STATUS_ADDR));
    drain(20);
    reset_now();
    push_read(8'(EDGE_ADDR));
    push_read(8'(ORIGIN_ADDR));
    push_read(8'(STATUS_ADDR));
    void'(push_scene_column(0, 3, 40, 0));
    push_flush();
    drain(50);

    phase("two resets in a row, the second at the first transfer after release");
    push_busy_traffic(8);
    reset_now();
    reset_on(TRIGGER_INPUT_BEAT, beats_accepted + 1);
    push_busy_traffic(4);
    push_flush();
    drain(50);

    phase("pose table kept through reset");
    for (int n = 0; n < 64; n += 5)
      push_read(8'(n));
    drain(50);

    phase("reset with pose-table writes waiting behind headers, then the table rewritten");
    for (int c = 0; c < 8; c++)
      void'(push_scene_column(c, c, $urandom_range(2), 0));
    header_beat = beats_pending();
    write_driving_poses(40.0, -0.04);
    reset_on(TRIGGER_INPUT_BEAT, header_beat + 6);
    write_driving_poses(40.0, -0.04);
    for (int n = 0; n < 64; n += 3)
      push_read(8'(n));
    push_busy_traffic(10);
    push_flush();
    drain();
  endtask

  task automatic test_tiles();
    int tile_sizes[6];
    int edges[3];

    tile_sizes = '{1, 7, 8, 9, 255, 257};
    edges = '{16, 4, 64};
    write_driving_poses(60.0, 0.05);
    drain(50);
    for (int pass = 0; pass < 3; pass++) begin
      phase($sformatf("edge %0d cm", edges[pass]));
      push_config(EDGE_ADDR, 64'(edges[pass]));

      phase("flush of an empty tile");
      push_flush();
      drain(100);

      phase("frame ending on a partial tile of 100 points");
      void'(push_scene_column(0, 1, 60, 0));
      void'(push_scene_column(1, 1, 40, 0));
      push_flush();
      drain(100);

      phase("flush twice, and an empty close on a header without points");
      push_flush();
      push_flush();
      push_header(2, 100, 1);
      drain(100);

      phase("exactly 256 points, then a flush that closes nothing");
      for (int c = 0; c < 4; c++)
        void'(push_scene_column(c, 2, 64, 0));
      drain(100);
      push_flush();
      drain(100);

      phase("close flag on headers with points");
      void'(push_scene_column(0, 4, 50, 0));
      void'(push_scene_column(1, 4, 30, 1));
      void'(push_scene_column(2, 4, 21, 1));
      void'(push_scene_column(3, 4, 1, 1));
      push_flush();
      drain(100);

      phase("tiles of 1, 7, 8, 9, 255 and 257 points");
      for (int k = 0; k < 6; k++) begin
        int remaining;
        remaining = tile_sizes[k];
        while (remaining > 0) begin
          int count;
          count = (remaining > 100) ? 100 : remaining;
          void'(push_scene_column(k % 4, 5 + k, count, 0));
          remaining -= count;
        end
        push_flush();
      end
      drain(100);

      phase("many small tiles back to back");
      for (int t = 0; t < 40; t++)
        void'(push_scene_column(t % 16, t % SECTORS, $urandom_range(20, 1), 1));
      push_flush();
      drain(100);

      phase("frame ending on a partial tile while earlier tiles sort, no more input");
      for (int c = 0; c < 10; c++)
        void'(push_scene_column(c % 4, 9, 61, 0));
      push_flush();
      drain(100);

      phase("close by a legal edge write on an empty tile");
      push_config(EDGE_ADDR, 64'(edges[pass]));
      push_config(ORIGIN_ADDR, 64'd0);
      drain(100);
    end
  endtask

  task automatic test_config();
    logic [6:0] legal[5];
    int illegal[8];
    logic [7:0] addresses[6];

    illegal = '{2, 128, 3, 0, 5, 127, 12, 96};
    addresses = '{8'h43, 8'h44, 8'h7F, 8'h80, 8'hC1, 8'hFF};

    write_driving_poses(60.0, 0.05);

    phase("register reset values");
    push_read(8'(EDGE_ADDR));
    push_read(8'(ORIGIN_ADDR));
    push_read(8'(STATUS_ADDR));
    drain(50);

    for (int pass = 0; pass < 3; pass++) begin
      // Fill ignored bits and pace the input on later passes
      noise = (pass > 0);
      gap_percent = 20 * pass;
      gap_max = 3;
      phase($sformatf("pass %0d, ignored bits %s", pass, noise ? "random" : "zero"));

      phase("edge changes mid-tile");
      legal = '{7'd4, 7'd8, 7'd32, 7'd64, 7'd16};
      for (int k = 0; k < 10; k++) begin
        void'(push_scene_column(k % 4, k % SECTORS, $urandom_range(90, 10), 0));
        push_config(EDGE_ADDR, {$urandom, 25'($urandom), legal[k % 5]});
        push_read(8'(EDGE_ADDR));
        void'(push_scene_column((k + 1) % 4, k % SECTORS, $urandom_range(90, 10), 0));
      end
      push_flush();
      drain(100);

      phase("origin changes mid-tile");
      for (int k = 0; k < 8; k++) begin
        void'(push_scene_column(k % 4, k % SECTORS, $urandom_range(90, 10), 0));
        push_config(ORIGIN_ADDR, {16'($urandom), 16'($urandom_range(400)), 16'($urandom_range(3000) - 1500),
                                  16'($urandom_range(3000) - 1500)});
        push_read(8'(ORIGIN_ADDR));
      end
      push_config(ORIGIN_ADDR, 64'd0);
      push_flush();
      drain(100);

      phase("edge write of the same value, and behind a header without points");
      void'(push_scene_column(1, 2, 30, 0));
      push_config(EDGE_ADDR, 64'd16);
      void'(push_scene_column(1, 2, 30, 0));
      push_header(2, 1000, 0);
      push_config(EDGE_ADDR, 64'd8);
      void'(push_scene_column(3, 2, 30, 0));
      push_header(2, 2000, 0);
      push_config(ORIGIN_ADDR, 64'h0000_0010_0020_0030);
      void'(push_scene_column(0, 2, 30, 0));
      push_flush();
      drain(100);

      phase("points right after an edge write that follows their header");
      push_header(1, 3000, 0);
      push_config(EDGE_ADDR, 64'd32);
      push_records('{record(100, 200, 50, 9), record(-300, 40, 20, 200), record(7, 7, 7, 7)});
      push_flush();
      drain(100);

      phase("illegal writes mid-tile, error flag and its clearing");
      void'(push_scene_column(0, 6, 40, 0));
      for (int k = 0; k < 8; k++) begin
        push_config(EDGE_ADDR, 64'(illegal[k]));
        push_read(8'(EDGE_ADDR));
        push_read(8'(STATUS_ADDR));
        void'(push_scene_column(k % 4, 6, $urandom_range(30, 2), 0));
        push_config(STATUS_ADDR, 64'hFFFF_FFFF_FFFF_FFFE);
        push_read(8'(STATUS_ADDR));
        push_config(STATUS_ADDR, 64'd1);
        push_read(8'(STATUS_ADDR));
      end
      push_config(EDGE_ADDR, 64'h84);
      push_read(8'(EDGE_ADDR));
      push_config(EDGE_ADDR, 64'd16);
      push_flush();
      drain(100);

      phase("addresses above 0x42");
      for (int k = 0; k < 6; k++) begin
        void'(push_scene_column(k % 4, 7, $urandom_range(30, 2), 0));
        push_config(addresses[k], 64'($urandom));
        push_read(8'(STATUS_ADDR));
        push_config(STATUS_ADDR, 64'd1);
        push_read(addresses[k]);
        push_read(8'(STATUS_ADDR));
        push_read(8'(EDGE_ADDR));
        push_read(8'(ORIGIN_ADDR));
        push_config(STATUS_ADDR, 64'd1);
      end
      push_flush();
      drain(100);

      phase("reads between voxel packets, under backpressure");
      ready_mode = READY_DROPS;
      drop_percent = 30;
      for (int k = 0; k < 30; k++) begin
        void'(push_scene_column(k % 4, k % SECTORS, $urandom_range(100, 10), 0));
        push_read(8'($urandom_range(66)));
        if (k % 5 == 0)
          push_read(8'(STATUS_ADDR));
      end
      push_flush();
      ready_mode = READY_ALWAYS;
      drain();
    end
    noise = 0;
    gap_percent = 0;
  endtask

  task automatic test_saturation();
    pose_t pose;
    pose_t turned;
    logic [63:0] records[$];
    int first_voxel;

    phase("coordinates that saturate, identity and quarter-turn poses");
    first_voxel = model.voxel_data.size();
    write_identity_poses(30000, -30000, 0);
    pose.q = '{0.7071, 0.0, 0.0, 0.7071};
    pose.t = '{-2000.0, 3000.0, -500.0};
    write_channel(1, pose, pose, SWEEP_RECIPROCAL, 1.0);
    turned.q = '{0.7071, 0.7071, 0.0, 0.0};
    turned.t = '{32767.0, -32768.0, 32767.0};
    write_channel(2, pose, turned, 65535, 1.0);
    for (int k = 0; k < 3; k++) begin
      push_config(EDGE_ADDR, 64'(1) << (2 * k + 2));
      for (int c = 0; c < 3; c++) begin
        records.delete();
        for (int i = 0; i < 40; i++) begin
          case (i % 5)
            0: records.push_back(record(32767, -32768, 32767, i));
            1: records.push_back(record(-32768, 32767, -32768, 255 - i));
            2: records.push_back(record(5000 + 700 * i, -5000 - 700 * i, 32000, 128));
            3: records.push_back(record($urandom_range(65535) - 32768, $urandom_range(65535) - 32768,
                                        $urandom_range(65535) - 32768, $urandom_range(255)));
            default: records.push_back(record(-1, 0, 1, 0));
          endcase
        end
        push_header(c, c == 2 ? 65535 : $urandom_range(65535), 0);
        push_records(records);
      end
      push_config(ORIGIN_ADDR, {16'h0, 16'h8000, 16'h7FFF, 16'h8000});
      push_header(0, 0, 0);
      push_records(records);
      push_config(ORIGIN_ADDR, 64'd0);
    end
    push_flush();
    drain(100);
    expect_stimulus("a coordinate at 32767", count_expected(first_voxel, "extreme", 32767));
    expect_stimulus("a coordinate at -32768", count_expected(first_voxel, "extreme", -32768));

    phase("extreme quaternions and offsets");
    pose.q = '{1.99, 1.99, 1.99, 1.99};
    pose.t = '{100.0, 100.0, 100.0};
    turned.q = '{-2.0, 1.0, -0.5, 1.99};
    turned.t = '{-32768.0, 32767.0, 0.0};
    write_channel(3, pose, turned, 65535, 1.0);
    write_channel(4, turned, pose, 1, 1.0);
    pose.q = '{0.0, 0.0, 0.0, 0.0};
    write_channel(5, pose, pose, 40000, 1.0);
    for (int c = 0; c < 45; c++)
      push_random_column(3 + c % 3, $urandom_range(40, 1), 20000, c % 10 == 9);
    push_flush();
    drain(100);

    // Interpolate translations within 1800 cm of -32768, where the carry
    // chains of the pose multipliers run through the top bits of the sum
    phase("interpolated translations near -32768, identity rotation");
    first_voxel = model.voxel_data.size();
    pose.q = '{1.0, 0.0, 0.0, 0.0};
    turned.q = pose.q;
    for (int c = 0; c < 16; c++) begin
      for (int a = 0; a < 3; a++) begin
        pose.t[a] = real'($urandom_range(1800)) - 32768.0;
        turned.t[a] = pose.t[a] + real'($urandom_range(1000));
      end
      write_channel(c, pose, turned, SWEEP_RECIPROCAL, 1.0);
    end
    for (int c = 0; c < 128; c++) begin
      records.delete();
      for (int i = 0; i < 2; i++)
        records.push_back(record($urandom_range(600), $urandom_range(600), $urandom_range(600), $urandom_range(255)));
      push_header(c % 16, $urandom_range(SWEEP_UNITS), 0);
      push_records(records);
    end
    push_flush();
    drain(100);
    expect_stimulus("a coordinate below -30000", count_expected(first_voxel, "below", -30000));

    phase("256 points in one voxel, then 300");
    first_voxel = model.voxel_data.size();
    write_identity_poses(0, 0, 0);
    push_config(EDGE_ADDR, 64'd16);
    records.delete();
    for (int i = 0; i < 256; i++)
      records.push_back(record(16 + $urandom_range(15), 32 + $urandom_range(15), -16 + $urandom_range(15), $urandom_range(255)));
    push_header(0, 0, 1);
    push_records(records);
    records.delete();
    for (int i = 0; i < 300; i++)
      records.push_back(record(-1 - $urandom_range(15), 100 + $urandom_range(11), 48, $urandom_range(255)));
    push_header(7, 0, 1);
    push_records(records);
    push_flush();
    drain(100);
    expect_stimulus("a count of 255", count_expected(first_voxel, "count", 255));
    expect_stimulus("a count of 44", count_expected(first_voxel, "count", 44));

    phase("every sweep age in one voxel");
    first_voxel = model.voxel_data.size();
    for (int age = 0; age < 16; age++) begin
      records.delete();
      for (int i = 0; i <= age % 3; i++)
        records.push_back(record(70 + $urandom_range(9), -70 + $urandom_range(9), 3, $urandom_range(255)));
      push_header(age, $urandom_range(SWEEP_UNITS), 0);
      push_records(records);
    end
    push_flush();
    for (int age = 15; age >= 0; age--) begin
      push_header(age, 0, 0);
      push_records('{record(200, 200, 200, age), record(-200, -200, -200, 255 - age)});
    end
    push_flush();
    drain();
    expect_stimulus("mask FFFF", count_expected(first_voxel, "mask", 16'hFFFF));

    // Walk each key field through codes 0, 1, 3, 7 and on, so that every
    // pair of neighboring voxels in the sorted tile differs in one key bit
    phase("neighboring voxels one key bit apart, on each axis at every edge");
    for (int shift = 2; shift <= 6; shift++) begin
      int width;
      int fixed[3];
      int coord[3];
      int code;
      width = 16 - shift;
      push_config(EDGE_ADDR, 64'(1) << shift);
      for (int axis = 0; axis < 3; axis++) begin
        records.delete();
        for (int a = 0; a < 3; a++)
          fixed[a] = $urandom_range((1 << width) - 1);
        for (int ones = 0; ones <= width; ones++) begin
          for (int a = 0; a < 3; a++) begin
            code = (a == axis) ? (1 << ones) - 1 : fixed[a];
            coord[a] = (code - (1 << (width - 1))) * (1 << shift) + $urandom_range((1 << shift) - 1);
          end
          records.push_back(record(coord[0], coord[1], coord[2], $urandom_range(255)));
        end
        records.shuffle();
        push_header($urandom_range(15), $urandom_range(SWEEP_UNITS), 1);
        push_records(records);
      end
    end
    push_flush();
    drain(100);

    // Meet two words equal above one bit in one lane at the start of a merge
    // of two rows. Each slot of 16 records is row A and row B of a first-pass
    // merge, where lane L compares word L of row A with word 7 - L of row B.
    // The smaller of the two is its voxel's first word, so a wrong choice shows
    // in the representative or in the voxel order. Kinds 0 and 1 differ at the
    // bit (A above, A below), with the bits below it ordered the other way;
    // kinds 2 to 5 hold it at 0 or 1 in both and decide below it, with A below
    // in kinds 2 and 3 and above in kinds 4 and 5.
    phase("merge choices on each bit of the sort word in each lane, edge 64");
    push_config(EDGE_ADDR, 64'd64);
    begin
      int choices[$];
      bit used[logic [29:0]];
      logic [63:0] words[$];
      int ages[$];
      int tile_age;
      int bit_index;
      int kind;
      int lane;
      logic [29:0] low_mask;
      logic [29:0] lower;
      logic [29:0] key;
      logic [29:0] key_a;
      logic [29:0] key_b;
      logic [29:0] fields_a;
      logic [29:0] fields_b;
      logic [59:0] word_a;
      logic [59:0] word_b;
      logic [59:0] smaller;
      logic [59:0] larger;
      logic [29:0] small_key;
      bit good;
      int tiles;
      int first_count;

      tiles = 0;
      for (int round = 0; round < 2; round++)
        for (int f = 0; f < 60; f++)
          for (int k = 0; k < 6; k++)
            if (f > 0 || k < 2)
              for (int l = 0; l < 8; l++)
                choices.push_back(4096 * round + 64 * f + 8 * k + l);
      choices.shuffle();
      $display("merge choices: %0d cases", choices.size());

      while (choices.size() > 0) begin
        tiles++;
        tile_age = $urandom_range(15);
        used.delete();
        words.delete();
        ages.delete();
        for (int slot = 0; slot < 16 && choices.size() > 0; slot++) begin
          // Draw the two words and a smaller voxel just ahead of them
          // The voxels of a slot take consecutive keys, so that the slot stays a
          // block of two whole rows in every pass and a word put in the wrong row
          // is never sorted back by the output merger. A case whose keys are
          // taken in this tile waits for a later one. Each case comes twice,
          // once where its lane took run A in the cycle before and once where it
          // took run B, since the loop may compare ahead from either state.
          good = 0;
          for (int attempt = 0; attempt < 2 * choices.size() && !good; attempt++) begin
            bit_index = (choices[0] % 4096) / 64;
            kind = (choices[0] / 8) % 8;
            lane = choices[0] % 8;
            if (attempt < choices.size() && slot > 0 && (lane >= first_count) != (choices[0] < 4096)) begin
              choices.push_back(choices.pop_front());
              continue;
            end
            for (int draw = 0; draw < 20 && !good; draw++) begin
              key = 30'($urandom);
              fields_a = 30'($urandom);
              fields_b = 30'($urandom);
              if (bit_index < 30) begin
                low_mask = (30'd1 << bit_index) - 30'd1;
                fields_b = (fields_a & ~low_mask) | (fields_b & low_mask);
                if (kind < 2 && (kind == 0) == ((fields_a & low_mask) > (fields_b & low_mask))) begin
                  lower = fields_a & low_mask;
                  fields_a = (fields_a & ~low_mask) | (fields_b & low_mask);
                  fields_b = (fields_b & ~low_mask) | lower;
                end
                fields_a[bit_index] = (kind == 0 || kind == 3 || kind == 5);
                fields_b[bit_index] = (kind == 1 || kind == 3 || kind == 5);
                key_a = key;
                key_b = key;
              end else if (kind < 2) begin
                low_mask = (30'd1 << (bit_index - 30)) - 30'd1;
                key_a = (key & ~low_mask & ~(30'd1 << (bit_index - 30))) | low_mask;
                key_b = key_a + 30'd1;
                if (kind == 0) begin
                  key_b = key_a;
                  key_a = key_a + 30'd1;
                end
              end else begin
                key[bit_index - 30] = (kind == 3 || kind == 5);
                key_a = key;
                key_b = key;
              end
              if (bit_index < 26 || bit_index > 29) begin
                fields_a[29:26] = 4'(tile_age);
                fields_b[29:26] = 4'(tile_age);
              end
              word_a = {key_a, fields_a};
              word_b = {key_b, fields_b};
              smaller = (word_a < word_b) ? word_a : word_b;
              larger = (word_a < word_b) ? word_b : word_a;
              small_key = smaller[59:30] - 30'd1;
              good = word_a != word_b && smaller[59:30] != 0 && (kind < 2 || (kind < 4) == (word_a < word_b))
                     && !used.exists(key_a) && !used.exists(key_b) && !used.exists(small_key);
            end
            if (!good)
              choices.push_back(choices.pop_front());
          end
          if (!good)
            break;
          void'(choices.pop_front());
          first_count = (word_a < word_b) ? lane + 1 : lane;
          used[key_a] = 1;
          used[key_b] = 1;
          used[small_key] = 1;

          // Fill row A and row B, grouping each row by sweep age
          for (int row = 0; row < 2; row++) begin
            logic [59:0] entry[8];
            for (int i = 0; i < 8; i++) begin
              if (i < ((row == 0) ? lane : 7 - lane))
                entry[i] = {small_key, 4'(tile_age), 26'($urandom)};
              else if (i == ((row == 0) ? lane : 7 - lane))
                entry[i] = (row == 0) ? word_a : word_b;
              else
                entry[i] = larger;
            end
            for (int age = 0; age < 16; age++)
              for (int i = 0; i < 8; i++)
                if (entry[i][29:26] == 4'(age)) begin
                  words.push_back(field_record(entry[i]));
                  ages.push_back(age);
                end
          end
        end

        // Send the tile as columns of one sweep age
        begin
          logic [63:0] column[$];
          bit close;
          close = 1;
          for (int r = 0; r < words.size(); r++) begin
            column.push_back(words[r]);
            if (r == words.size() - 1 || ages[r + 1] != ages[r]) begin
              push_header(ages[r], $urandom_range(SWEEP_UNITS), close);
              push_records(column);
              column.delete();
              close = 0;
            end
          end
        end
      end
      $display("merge choices: sent in %0d tiles", tiles);
    end
    push_flush();
    drain(100);

    // Order each tile so that every row of its last merge pass takes seven
    // words of run A and one of run B. The lanes then take run A in most
    // cycles and compare words that come straight from the refill path. Each
    // row ends on the first word of a two-word voxel whose second word, from
    // run B, opens the next row, so the lane that holds the row's last word
    // meets that second word. The lane moves by one with each row, and the
    // two words differ first at the tile's bit, with the bits below it
    // ordered the other way, so a wrong choice swaps the representative.
    phase("merge choices on the refill path, each bit below the sweep age, last pass, edge 64");
    push_config(EDGE_ADDR, 64'd64);
    first_voxel = model.voxel_data.size();
    for (int tile = 0; tile < 52; tile++) begin
      logic [59:0] merged[256];
      bit          from_a[256];
      logic [63:0] run_a[$];
      logic [63:0] run_b[$];
      logic [63:0] column[$];
      logic [29:0] key;
      logic [25:0] upper;
      logic [25:0] low_small;
      logic [25:0] low_large;
      logic [25:0] low_mask;
      logic [25:0] swap;
      int          tile_age;
      int          split;

      // Lay out the merged order of the last pass
      run_a.delete();
      run_b.delete();
      for (int position = 0; position < 256; position++)
        from_a[position] = 0;
      for (int row = 0; row < 18; row++)
        for (int k = 1; k < 8; k++)
          from_a[8 * row + k] = 1;
      from_a[145] = 1;
      from_a[146] = 1;

      // Fill in ascending words, the pairs at positions 8t + 7 and 8t + 8
      split = tile % 26;
      tile_age = $urandom_range(15);
      key = 30'($urandom_range(1 << 28));
      low_mask = (26'd1 << split) - 26'd1;
      for (int position = 0; position < 256; position++) begin
        if (position % 8 == 0 && position > 0 && position <= 144) begin
          merged[position] = {key, 4'(tile_age), upper | (26'd1 << split) | low_small};
        end else if (position % 8 == 7 && position < 144) begin
          key = key + 30'($urandom_range(3, 1));
          upper = 26'($urandom) & ~low_mask & ~(26'd1 << split);
          low_small = 26'($urandom) & low_mask;
          low_large = 26'($urandom) & low_mask;
          while (split > 0 && low_small == low_large)
            low_large = 26'($urandom) & low_mask;
          if (low_small > low_large) begin
            swap = low_small;
            low_small = low_large;
            low_large = swap;
          end
          merged[position] = {key, 4'(tile_age), upper | low_large};
        end else begin
          key = key + 30'($urandom_range(3, 1));
          merged[position] = {key, 4'(tile_age), 26'($urandom)};
        end
      end

      // Send run A then run B, each in a random order
      for (int position = 0; position < 256; position++) begin
        if (from_a[position])
          run_a.push_back(field_record(merged[position]));
        else
          run_b.push_back(field_record(merged[position]));
      end
      run_a.shuffle();
      run_b.shuffle();
      for (int part = 0; part < 4; part++) begin
        column.delete();
        for (int i = 0; i < 64; i++)
          column.push_back((part < 2) ? run_a[64 * part + i] : run_b[64 * (part - 2) + i]);
        push_header(tile_age, $urandom_range(SWEEP_UNITS), part == 0);
        push_records(column);
      end
    end
    push_flush();
    drain(100);
    expect_stimulus("a count of 2", count_expected(first_voxel, "count", 2));
  endtask

  task automatic test_stall();
    int sector;

    write_driving_poses(60.0, 0.05);
    sector = 0;
    for (int round = 0; round < 6; round++) begin
      phase($sformatf("voxel stream held low for %0d cycles while tiles arrive", 2000 + 700 * round));
      ready_mode = READY_LOW;
      // Close small tiles on odd rounds, so that every region holds a tile
      for (int c = 0; c < 24; c++) begin
        void'(push_scene_column(c % 4, sector, (round % 2 == 1) ? $urandom_range(40, 1) : $urandom_range(100, 30),
                                (round % 2 == 1) && (c % 3 == 2)));
        sector = (sector + 1) % SECTORS;
        if (c % 8 == 0)
          push_read(8'(STATUS_ADDR));
      end
      idle(2000 + 700 * round);
      ready_mode = (round % 2 == 0) ? READY_ALWAYS : READY_DROPS;
      drop_percent = 25;
      idle(300 + 200 * round);
    end
    push_flush();
    ready_mode = READY_ALWAYS;
    drain();
  endtask

  task automatic test_random();
    int actions;
    logic [6:0] legal[5];
    pose_t pose;

    legal = '{7'd4, 7'd8, 7'd16, 7'd32, 7'd64};
    write_driving_poses(20.0 + real'($urandom_range(80)), 0.001 * real'($urandom_range(100)) - 0.05);
    actions = 0;
    while (cycle < 180000) begin
      // Change the output and input pacing now and then
      if ($urandom_range(40) == 0) begin
        ready_mode = ready_mode_t'($urandom_range(2));
        ready_percent = $urandom_range(95, 20);
        drop_percent = $urandom_range(50);
        gap_percent = $urandom_range(2) == 0 ? 0 : $urandom_range(40);
        gap_max = $urandom_range(4, 1);
        noise = $urandom_range(1);
      end
      case ($urandom_range(99)) inside
        [0:59]:  void'(push_scene_column($urandom_range(15), $urandom_range(SECTORS - 1), $urandom_range(60), $urandom_range(15) == 0));
        [60:64]: push_random_column($urandom_range(15), $urandom_range(40), 3000, 0);
        [65:69]: push_config(EDGE_ADDR, $urandom_range(4) == 0 ? 64'($urandom_range(127)) : 64'(legal[$urandom_range(4)]));
        [70:72]: push_config(ORIGIN_ADDR, {$urandom, 16'($urandom_range(200)), 16'($urandom_range(600) - 300)});
        [73:75]: push_config(STATUS_ADDR, 64'($urandom_range(1)));
        [76:77]: push_config(8'($urandom_range(255, 67)), {$urandom, $urandom});
        [78:83]: begin
          pose = vehicle_pose(-real'($urandom_range(160)) / 10.0, 60.0, 0.05);
          push_config(8'($urandom_range(63)), ($urandom_range(1) == 0)
                      ? model_t::pose_word(clamp16(16384.0 * pose.q[0]), clamp16(16384.0 * pose.q[1]),
                                           clamp16(16384.0 * pose.q[2]), clamp16(16384.0 * pose.q[3]))
                      : model_t::pose_word(clamp16(pose.t[0]), clamp16(pose.t[1]), clamp16(pose.t[2]),
                                           SWEEP_RECIPROCAL + $urandom_range(2000) - 1000));
        end
        [84:91]: push_read(8'($urandom_range(1) == 0 ? $urandom_range(66) : $urandom_range(255)));
        [92:95]: push_flush();
        [96:97]: push_header($urandom_range(15), $urandom_range(65535), $urandom_range(1));
        default: begin
          if ($urandom_range(3) == 0 && resets_done < 4) begin
            // Reset at a random coming beat, then rewrite the pose table
            // Let pose writes finish first, since reset may drop one still waiting
            drain(20);
            push_busy_traffic(4);
            push_flush();
            case ($urandom_range(2))
              0: reset_on(TRIGGER_INPUT_BEAT, beats_accepted + $urandom_range(30, 1));
              1: reset_on(TRIGGER_VOXEL_BEAT, $urandom_range(5));
              default: reset_now();
            endcase
            write_driving_poses(60.0, 0.05);
          end else begin
            idle($urandom_range(300));
          end
        end
      endcase
      actions++;
      // Keep the queue short so that pacing changes take effect
      while (in_queue.size() > 60)
        @(posedge clk);
    end
    $display("random: %0d actions", actions);
    push_flush();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    drain();
  endtask

  // Run

  initial begin
    model = new(W);
    if ($value$plusargs("test=%s", test_name))
      ;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("market_pag bench: test %s, seed %0d, W = %0d", test_name, seed, W);
    build_scene();

    // Hold the first beat during the initial reset, so that it transfers at edge j+4
    push_read(8'(STATUS_ADDR));
    wait (!in_reset);
    @(posedge clk);

    case (test_name)
      "workload":    test_workload();
      "distinct":    test_distinct();
      "backpressure": test_backpressure();
      "columns":     test_columns();
      "pose_write":  test_pose_write();
      "reset":       test_reset();
      "tiles":       test_tiles();
      "config":      test_config();
      "saturation":  test_saturation();
      "stall":       test_stall();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // Check that everything arrived and nothing more
    drain(1000);
    if (in_packet)
      fail("run ended inside a voxel packet");
    if (model.unknown_pose_uses != 0)
      fail($sformatf("stimulus fault: %0d uses of unwritten pose words", model.unknown_pose_uses));
    stop_run("");
  end

endmodule
