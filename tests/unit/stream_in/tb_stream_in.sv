// Stream-in unit testbench

`timescale 1ns / 1ps

module tb_stream_in;

  localparam int W = 8;

  typedef struct packed {
    logic [1:0]   user;
    logic [15:0]  keep;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic        point;
    logic        new_column;
    logic        close;
    logic [55:0] record;
    logic [2:0]  shift;
    logic [47:0] origin;
  } entry_t;

  typedef struct packed {
    logic [3:0]  age;
    logic [15:0] offset;
  } header_t;

  typedef struct packed {
    logic [7:0]  addr;
    logic [63:0] data;
  } access_t;

  typedef struct packed {
    logic [7:0] remaining;
    entry_t     entry;
  } flight_t;

  logic         clk;
  logic         rst;
  logic         port_block;
  logic [127:0] pt_tdata;
  logic [15:0]  pt_tkeep;
  logic [1:0]   pt_tuser;
  logic         pt_tlast;
  logic         pt_tvalid;
  logic         pt_tready;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [3:0]   hdr_age;
  logic [15:0]  hdr_offset;
  logic         headers_pending;
  logic         host_rd_req;
  logic [5:0]   host_rd_addr;
  logic         host_rd_grant;
  logic [63:0]  pose_rd_data;
  logic         pose_wr_en;
  logic [5:0]   pose_wr_addr;
  logic [63:0]  pose_wr_data;
  logic         pq_valid;
  logic         pq_ready;
  logic         pq_point;
  logic         pq_new_column;
  logic         pq_close;
  logic [55:0]  pq_record;
  logic         lane_idle;
  logic [2:0]   cfg_shift;
  logic [47:0]  cfg_origin;
  logic         rb_valid;
  logic         rb_ready;
  logic [7:0]   rb_addr;
  logic [63:0]  rb_data;

  market_pag_stream_in #(
    .W (W)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .port_block      (port_block),
    .test_enable     (1'b0),
    .pt_tdata        (pt_tdata),
    .pt_tkeep        (pt_tkeep),
    .pt_tuser        (pt_tuser),
    .pt_tlast        (pt_tlast),
    .pt_tvalid       (pt_tvalid),
    .pt_tready       (pt_tready),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_age         (hdr_age),
    .hdr_offset      (hdr_offset),
    .headers_pending (headers_pending),
    .host_rd_req     (host_rd_req),
    .host_rd_addr    (host_rd_addr),
    .host_rd_grant   (host_rd_grant),
    .pose_rd_data    (pose_rd_data),
    .pose_wr_en      (pose_wr_en),
    .pose_wr_addr    (pose_wr_addr),
    .pose_wr_data    (pose_wr_data),
    .pq_valid        (pq_valid),
    .pq_ready        (pq_ready),
    .pq_point        (pq_point),
    .pq_new_column   (pq_new_column),
    .pq_close        (pq_close),
    .pq_record       (pq_record),
    .lane_idle       (lane_idle),
    .cfg_shift       (cfg_shift),
    .cfg_origin      (cfg_origin),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_addr         (rb_addr),
    .rb_data         (rb_data)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // random numbers
  longint unsigned random_state;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // check counters
  int passed;
  int failed;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL at %0t ns: %s", $time, what);
    end
  endfunction

  // traffic knobs
  int gap_percent;
  int pq_ready_percent;
  int hdr_ready_percent;
  int rb_ready_percent;
  int grant_percent;
  int lane_latency;
  int reset_period;
  bit generate_traffic;
  bit throughput_traffic;

  // reference state
  bit          ref_seen;
  bit          ref_pending;
  logic [2:0]  ref_shift;
  logic [47:0] ref_origin;
  bit          ref_error;
  logic [63:0] ref_pose [64];
  logic [63:0] pose_memory [64];

  entry_t  expect_entry [$];
  header_t expect_header [$];
  access_t expect_write [$];
  access_t expect_readback [$];

  // testbench state
  beat_t   stream [$];
  beat_t   current;
  bit      driving;
  int      gap;
  flight_t lane [$];
  int      header_timers [$];
  bit      capture_now;
  logic [5:0] capture_addr;
  int      reset_phase;
  int      reset_count;
  int      cycle;
  int      since_reset;
  int      accepted_beats;
  int      points_out;
  int      resets_done;
  bit      ready_before;
  bit      first_after_reset;

  // coverage counters
  int      pose_markers;
  int      close_markers;
  int      column_points;
  int      pose_writes;
  int      writes_held;
  int      pose_reads;
  int      register_reads;
  int      independence_checks;

  // build beats
  function automatic beat_t header_beat(int age, int offset, bit close);
    beat_t b;
    b.user = 2'd1;
    b.keep = 16'hFFFF;
    b.data = {random64(), random64()};
    b.data[3:0] = 4'(age);
    b.data[31:16] = 16'(offset);
    b.data[32] = close;
    return b;
  endfunction

  function automatic beat_t point_beat(logic [15:0] keep);
    beat_t b;
    b.user = 2'd0;
    b.keep = keep;
    b.data = {random64(), random64()};
    return b;
  endfunction

  function automatic beat_t write_beat(int address, logic [63:0] value);
    beat_t b;
    b.user = 2'd2;
    b.keep = 16'hFFFF;
    b.data = {value, random64()};
    b.data[7:0] = 8'(address);
    return b;
  endfunction

  function automatic beat_t read_beat(int address);
    beat_t b;
    b.user = 2'd3;
    b.keep = 16'hFFFF;
    b.data = {random64(), random64()};
    b.data[7:0] = 8'(address);
    return b;
  endfunction

  function automatic logic [15:0] random_keep(bit last_odd);
    int choice;
    if (last_odd)
      return 16'h00FF;
    choice = below(100);
    if (choice < 85)
      return 16'hFFFF;
    else if (choice < 90)
      return 16'hFF00;
    else if (choice < 93)
      return 16'h0000;
    else
      return 16'(random64());
  endfunction

  // queue one column
  function automatic void add_column(int points, bit close, bit write_behind);
    int age;
    age = below(16);
    stream.push_back(header_beat(age, below(65536), close));
    if (write_behind)
      stream.push_back(write_beat(4 * age + below(4), random64()));
    for (int p = 0; p < points; p += 2)
      stream.push_back(point_beat(random_keep(p + 1 == points)));
  endfunction

  function automatic int legal_edge();
    int edges [5] = '{4, 8, 16, 32, 64};
    return edges[below(5)];
  endfunction

  function automatic int illegal_edge();
    int value;
    value = below(128);
    while (value == 4 || value == 8 || value == 16 || value == 32 || value == 64)
      value = below(128);
    return value;
  endfunction

  // queue one register access
  function automatic void add_register_access();
    int choice;
    logic [63:0] value;
    choice = below(100);
    value = random64();
    if (choice < 25) begin
      stream.push_back(write_beat(below(64), value));
    end else if (choice < 33) begin
      value[6:0] = 7'(legal_edge());
      stream.push_back(write_beat('h40, value));
    end else if (choice < 37) begin
      value[6:0] = 7'(illegal_edge());
      stream.push_back(write_beat('h40, value));
    end else if (choice < 45) begin
      stream.push_back(write_beat('h41, value));
    end else if (choice < 52) begin
      stream.push_back(write_beat('h42, value));
    end else if (choice < 56) begin
      stream.push_back(write_beat('h43 + below(189), value));
    end else if (choice < 70) begin
      stream.push_back(read_beat(below(64)));
    end else if (choice < 94) begin
      stream.push_back(read_beat('h40 + below(3)));
    end else begin
      stream.push_back(read_beat('h43 + below(189)));
    end
  endfunction

  // keep the stream supplied
  function automatic void refill_stream();
    int points;
    while (stream.size() < 8) begin
      if (throughput_traffic) begin
        add_column(16 + below(113), 1'b0, 1'b0);
      end else if (chance(70)) begin
        points = chance(20) ? 0 : 1 + below(40);
        add_column(points, chance(15), chance(10));
      end else begin
        add_register_access();
      end
    end
  endfunction

  // reference model of one accepted beat
  function automatic void push_expected(logic point, logic new_column, logic close, logic [55:0] record);
    entry_t e;
    e.point = point;
    e.new_column = new_column;
    e.close = close;
    e.record = record;
    e.shift = ref_shift;
    e.origin = ref_origin;
    expect_entry.push_back(e);
  endfunction

  function automatic void reference_beat(beat_t b);
    logic [7:0]  address;
    logic [63:0] value;
    logic [63:0] response;
    bit          first;
    address = b.data[7:0];
    value = b.data[127:64];
    case (b.user)
      2'd0: begin
        if (ref_seen) begin
          first = 1'b1;
          for (int r = 0; r < 2; r++) begin
            if (b.keep[8 * r]) begin
              push_expected(1'b1, first && ref_pending, 1'b0, b.data[64 * r +: 56]);
              if (first)
                ref_pending = 1'b0;
              first = 1'b0;
            end
          end
        end
      end
      2'd1: begin
        if (b.data[32] || ref_pending)
          push_expected(1'b0, ref_pending, b.data[32], '0);
        ref_pending = 1'b1;
        ref_seen = 1'b1;
        expect_header.push_back({b.data[3:0], b.data[31:16]});
      end
      2'd2: begin
        if (address < 8'h40) begin
          expect_write.push_back({address, value});
          ref_pose[address[5:0]] = value;
        end else if (address == 8'h40) begin
          case (value[6:0])
            7'd4, 7'd8, 7'd16, 7'd32, 7'd64: begin
              ref_shift = 3'($clog2(int'(value[6:0])));
              push_expected(1'b0, ref_pending, 1'b1, '0);
              ref_pending = 1'b0;
            end
            default: ref_error = 1'b1;
          endcase
        end else if (address == 8'h41) begin
          ref_origin = value[47:0];
          push_expected(1'b0, ref_pending, 1'b1, '0);
          ref_pending = 1'b0;
        end else if (address == 8'h42) begin
          if (value[0])
            ref_error = 1'b0;
        end else begin
          ref_error = 1'b1;
        end
      end
      default: begin
        response = '0;
        if (address < 8'h40)
          response = ref_pose[address[5:0]];
        else if (address == 8'h40)
          response[6:0] = 7'd1 << ref_shift;
        else if (address == 8'h41)
          response[47:0] = ref_origin;
        else if (address == 8'h42)
          response = {48'd0, 8'(W), 7'd0, ref_error};
        else
          ref_error = 1'b1;
        expect_readback.push_back({address, response});
      end
    endcase
  endfunction

  // discard everything in flight
  function automatic void reset_models();
    ref_seen = 1'b0;
    ref_pending = 1'b0;
    ref_shift = 3'd4;
    ref_origin = '0;
    ref_error = 1'b0;
    foreach (pose_memory[i])
      ref_pose[i] = pose_memory[i];
    expect_entry.delete();
    expect_header.delete();
    expect_write.delete();
    expect_readback.delete();
    lane.delete();
    header_timers.delete();
    capture_now = 1'b0;
  endfunction

  // step the reset sequence: three blocked cycles, the reset, one more blocked cycle
  function automatic void drive_reset();
    if (reset_phase == 0 && reset_period != 0 && since_reset > 40 && below(reset_period) == 0) begin
      reset_phase = 1;
      reset_count = 0;
    end
    case (reset_phase)
      1: begin
        port_block = 1'b1;
        rst = 1'b0;
        reset_count++;
        if (reset_count == 3) begin
          reset_phase = 2;
          reset_count = 0;
        end
      end
      2: begin
        port_block = 1'b1;
        rst = 1'b1;
        reset_count++;
        if (reset_count == 13)
          reset_phase = 3;
      end
      3: begin
        port_block = 1'b1;
        rst = 1'b0;
        reset_phase = 4;
      end
      4: begin
        port_block = 1'b0;
        rst = 1'b0;
        reset_phase = 0;
        since_reset = 0;
        first_after_reset = 1'b1;
        resets_done++;
      end
      default: begin
        port_block = 1'b0;
        rst = 1'b0;
      end
    endcase
  endfunction

  // one clock cycle: drive at the falling edge, then check what transfers at the rising edge
  task automatic run_cycle();
    entry_t  expected;
    header_t expected_header;
    access_t expected_access;
    bit      lane_took;
    @(negedge clk);
    cycle++;
    since_reset++;
    drive_reset();

    if (generate_traffic)
      refill_stream();
    if (gap > 0)
      gap--;
    else if (!driving && stream.size() > 0) begin
      current = stream.pop_front();
      driving = 1'b1;
    end
    pt_tvalid = driving;
    pt_tdata = driving ? current.data : {random64(), random64()};
    pt_tkeep = driving ? current.keep : 16'(random64());
    pt_tuser = driving ? current.user : 2'(random64());
    pt_tlast = 1'(random64());

    pq_ready = chance(pq_ready_percent);
    hdr_ready = chance(hdr_ready_percent);
    rb_ready = chance(rb_ready_percent);
    host_rd_grant = host_rd_req && chance(grant_percent);
    headers_pending = header_timers.size() != 0;
    lane_idle = lane.size() == 0;
    pose_rd_data = capture_now ? pose_memory[capture_addr] : random64();
    #0.1;

    // Flip the valid briefly, because the ready must not follow it.
    if (chance(10)) begin
      ready_before = pt_tready;
      pt_tvalid = !pt_tvalid;
      #0.05;
      check(pt_tready == ready_before, "pt_tready follows pt_tvalid");
      independence_checks++;
      pt_tvalid = !pt_tvalid;
      #0.05;
    end

    check(!(port_block && pt_tready), "pt_tready high while port_block is high");
    check(!(port_block && pose_wr_en), "pose-table write while port_block is high");

    if (rst) begin
      reset_models();
      return;
    end

    if (first_after_reset)
      check(pt_tready, "pt_tready low in the first cycle after reset");
    first_after_reset = 1'b0;

    // lane holds its entries with the register values they entered with
    foreach (lane[i])
      check(cfg_shift == lane[i].entry.shift && cfg_origin == lane[i].entry.origin, "configuration changed under an entry in the lane");
    for (int i = lane.size() - 1; i >= 0; i--) begin
      lane[i].remaining = lane[i].remaining - 1'b1;
      if (lane[i].remaining == 0)
        lane.delete(i);
    end

    // point queue entry
    lane_took = pq_valid && pq_ready;
    if (lane_took) begin
      if (expect_entry.size() == 0) begin
        check(1'b0, $sformatf("unexpected queue entry point=%0d new_column=%0d close=%0d", pq_point, pq_new_column, pq_close));
      end else begin
        expected = expect_entry.pop_front();
        check(pq_point == expected.point && pq_new_column == expected.new_column && pq_close == expected.close,
              $sformatf("queue entry flags %0d%0d%0d, expected %0d%0d%0d", pq_point, pq_new_column, pq_close,
                        expected.point, expected.new_column, expected.close));
        if (expected.point)
          check(pq_record == expected.record, $sformatf("queue record %h, expected %h", pq_record, expected.record));
        check(cfg_shift == expected.shift, $sformatf("cfg_shift %0d, expected %0d", cfg_shift, expected.shift));
        check(cfg_origin == expected.origin, $sformatf("cfg_origin %h, expected %h", cfg_origin, expected.origin));
        lane.push_back({8'(1 + below(lane_latency)), expected});
        if (pq_point)
          points_out++;
        if (pq_point && pq_new_column)
          column_points++;
        if (!pq_point && pq_new_column)
          pose_markers++;
        if (!pq_point && pq_close)
          close_markers++;
      end
    end

    // header channel and its pose-table reads
    for (int i = 0; i < header_timers.size(); i++)
      header_timers[i]--;
    while (header_timers.size() > 0 && header_timers[0] <= 0)
      void'(header_timers.pop_front());
    if (hdr_valid && hdr_ready) begin
      if (expect_header.size() == 0) begin
        check(1'b0, "unexpected header");
      end else begin
        expected_header = expect_header.pop_front();
        check(hdr_age == expected_header.age && hdr_offset == expected_header.offset,
              $sformatf("header %0d/%h, expected %0d/%h", hdr_age, hdr_offset, expected_header.age, expected_header.offset));
      end
      header_timers.push_back(4 + below(16));
    end

    // pose-table write
    if (expect_write.size() != 0 && (headers_pending || hdr_valid))
      writes_held++;
    if (pose_wr_en) begin
      pose_writes++;
      check(!headers_pending && !hdr_valid, "pose-table write while a header has not read its words");
      check(!host_rd_req, "pose-table write while a read is outstanding");
      if (expect_write.size() == 0) begin
        check(1'b0, "unexpected pose-table write");
      end else begin
        expected_access = expect_write.pop_front();
        check(pose_wr_addr == expected_access.addr[5:0] && pose_wr_data == expected_access.data,
              $sformatf("pose write %0d=%h, expected %0d=%h", pose_wr_addr, pose_wr_data, expected_access.addr, expected_access.data));
      end
      pose_memory[pose_wr_addr] = pose_wr_data;
    end

    // granted pose-table read
    capture_now = host_rd_req && host_rd_grant;
    capture_addr = host_rd_addr;

    // readback
    if (rb_valid && rb_ready) begin
      if (expect_readback.size() == 0) begin
        check(1'b0, "unexpected readback");
      end else begin
        expected_access = expect_readback.pop_front();
        if (expected_access.addr < 8'h40)
          pose_reads++;
        else
          register_reads++;
        check(rb_addr == expected_access.addr && rb_data == expected_access.data,
              $sformatf("readback %h=%h, expected %h=%h", rb_addr, rb_data, expected_access.addr, expected_access.data));
      end
    end

    // accepted beat
    if (pt_tvalid && pt_tready) begin
      reference_beat(current);
      driving = 1'b0;
      accepted_beats++;
      if (chance(gap_percent))
        gap = 1 + below(4);
    end
  endtask

  // wait until every expected output has left
  task automatic drain(string phase);
    generate_traffic = 1'b0;
    reset_period = 0;
    while (reset_phase != 0)
      run_cycle();
    stream.push_back(header_beat(0, 0, 1'b1));
    while (driving || stream.size() > 0)
      run_cycle();
    for (int i = 0; i < 300; i++)
      run_cycle();
    check(expect_entry.size() == 0, $sformatf("%s: %0d queue entries missing", phase, expect_entry.size()));
    check(expect_header.size() == 0, $sformatf("%s: %0d headers missing", phase, expect_header.size()));
    check(expect_write.size() == 0, $sformatf("%s: %0d pose writes missing", phase, expect_write.size()));
    check(expect_readback.size() == 0, $sformatf("%s: %0d readbacks missing", phase, expect_readback.size()));
    check(!pq_valid && !hdr_valid && !rb_valid, $sformatf("%s: outputs still valid", phase));
  endtask

  task automatic apply_reset();
    reset_phase = 1;
    reset_count = 0;
    while (reset_phase != 0)
      run_cycle();
  endtask

  task automatic set_stalls(int percent);
    gap_percent = percent;
    pq_ready_percent = 100 - percent;
    hdr_ready_percent = 100 - percent;
    rb_ready_percent = 100 - percent;
    grant_percent = 100 - percent;
  endtask

  // directed stream: points before the first header, markers, register accesses, flush
  task automatic directed_stream();
    logic [63:0] value;
    stream.push_back(point_beat(16'hFFFF));
    stream.push_back(point_beat(16'h00FF));
    stream.push_back(read_beat('h40));
    stream.push_back(read_beat('h41));
    stream.push_back(read_beat('h42));
    stream.push_back(header_beat(3, 100, 1'b1));
    stream.push_back(write_beat(12, 64'h1111_2222_3333_4444));
    stream.push_back(read_beat(12));
    stream.push_back(point_beat(16'hFFFF));
    stream.push_back(point_beat(16'hFF00));
    stream.push_back(header_beat(4, 200, 1'b0));
    stream.push_back(header_beat(5, 300, 1'b1));
    stream.push_back(point_beat(16'h00FF));
    value = 64'hFFFF_FFFF_FFFF_FF08;
    stream.push_back(write_beat('h40, value));
    stream.push_back(read_beat('h40));
    stream.push_back(header_beat(6, 400, 1'b0));
    stream.push_back(write_beat('h41, 64'h0123_4567_89AB_CDEF));
    stream.push_back(read_beat('h41));
    stream.push_back(write_beat('h40, 64'd12));
    stream.push_back(read_beat('h42));
    stream.push_back(write_beat('h42, 64'd0));
    stream.push_back(read_beat('h42));
    stream.push_back(write_beat('h42, 64'd1));
    stream.push_back(read_beat('h42));
    stream.push_back(read_beat('h90));
    stream.push_back(read_beat('h42));
    stream.push_back(write_beat('hFF, 64'd0));
    stream.push_back(write_beat('h42, 64'd1));
    stream.push_back(read_beat('h40));
    for (int i = 0; i < 20; i++) begin
      stream.push_back(header_beat(7, 500 + i, 1'b0));
      for (int j = 0; j < i; j++)
        stream.push_back(point_beat(16'hFFFF));
      stream.push_back(write_beat(28 + (i % 4), random64()));
      stream.push_back(read_beat(28 + (i % 4)));
    end
    stream.push_back(header_beat(8, 600, 1'b1));
  endtask

  initial begin
    int seed;
    int cycles;
    int window;
    int start_points;
    int start_cycle;
    int start_beats;
    real rate;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    void'(random64());
    $display("stream_in testbench, seed %0d, %0d random cycles", seed, cycles);

    // Start after the first falling edge, because Verilator 5.046 lost values assigned here at time zero.
    @(negedge clk);

    foreach (pose_memory[i])
      pose_memory[i] = random64();
    rst = 1'b0;
    port_block = 1'b0;
    pt_tvalid = 1'b0;
    pt_tdata = '0;
    pt_tkeep = '0;
    pt_tuser = '0;
    pt_tlast = 1'b0;
    pq_ready = 1'b0;
    hdr_ready = 1'b0;
    rb_ready = 1'b0;
    host_rd_grant = 1'b0;
    headers_pending = 1'b0;
    lane_idle = 1'b1;
    pose_rd_data = '0;
    lane_latency = 6;
    reset_period = 0;
    generate_traffic = 1'b0;
    throughput_traffic = 1'b0;
    set_stalls(0);
    reset_models();

    $display("phase 1: reset and directed stream without stalls");
    apply_reset();
    directed_stream();
    drain("directed");
    $display("  %0d passed, %0d failed so far", passed, failed);

    $display("phase 2: directed stream with random stalls");
    set_stalls(30);
    directed_stream();
    drain("directed with stalls");
    $display("  %0d passed, %0d failed so far", passed, failed);

    $display("phase 3: random traffic, random stalls, resets in mid-traffic");
    for (int block = 0; block < 4; block++) begin
      set_stalls(10 + 15 * block);
      reset_period = 3000;
      generate_traffic = 1'b1;
      for (int i = 0; i < cycles / 4; i++)
        run_cycle();
      drain("random traffic");
      $display("  stall %0d%%: %0d beats accepted, %0d resets, %0d passed, %0d failed so far",
               10 + 15 * block, accepted_beats, resets_done, passed, failed);
    end

    $display("phase 4: frequent resets");
    set_stalls(20);
    reset_period = 60;
    generate_traffic = 1'b1;
    for (int i = 0; i < cycles / 4; i++)
      run_cycle();
    drain("frequent resets");
    $display("  %0d resets, %0d passed, %0d failed so far", resets_done, passed, failed);

    $display("phase 5: sustained rate with full input and an always-ready lane");
    set_stalls(0);
    apply_reset();
    throughput_traffic = 1'b1;
    generate_traffic = 1'b1;
    window = 20000;
    for (int i = 0; i < 500; i++)
      run_cycle();
    start_points = points_out;
    start_cycle = cycle;
    start_beats = accepted_beats;
    for (int i = 0; i < window; i++)
      run_cycle();
    rate = real'(points_out - start_points) / real'(cycle - start_cycle);
    $display("FIGURE records_per_cycle %0.4f", rate);
    $display("FIGURE beats_per_cycle %0.4f", real'(accepted_beats - start_beats) / real'(cycle - start_cycle));
    check(rate >= 0.999, "sustained rate below one record per cycle");
    throughput_traffic = 1'b0;
    drain("sustained rate");

    $display("coverage: %0d first points of a column, %0d pose markers, %0d close markers", column_points, pose_markers, close_markers);
    $display("coverage: %0d pose writes, %0d cycles of a write held by a header, %0d pose reads, %0d register reads",
             pose_writes, writes_held, pose_reads, register_reads);
    $display("coverage: %0d resets, %0d ready independence checks", resets_done, independence_checks);
    check(pose_markers > 0 && close_markers > 0 && writes_held > 0 && pose_reads > 0 && resets_done > 10, "coverage goal missed");
    $display("stream_in: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "stream_in testbench failed");
    $finish;
  end

endmodule
