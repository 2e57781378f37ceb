// Stream-out unit testbench

module market_pag_stream_out_tb;

  typedef struct {
    bit [127:0] data;
    bit         last;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_front;
  logic         rst_lane;
  logic         rst_network;
  logic         rst;
  logic         port_block;
  logic         vb_valid = 1'b0;
  logic         vb_ready;
  logic [125:0] vb_data = '0;
  logic         vb_last = 1'b0;
  logic         rb_valid = 1'b0;
  logic         rb_ready;
  logic [7:0]   rb_addr = '0;
  logic [63:0]  rb_data = '0;
  logic [127:0] vx_tdata;
  logic [1:0]   vx_tuser;
  logic         vx_tlast;
  logic         vx_tvalid;
  logic         vx_tready = 1'b0;

  market_pag_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_front   (rst_front),
    .rst_lane    (rst_lane),
    .rst_network (rst_network),
    .rst_back    (rst),
    .port_block  (port_block)
  );

  market_pag_stream_out dut (
    .clk        (clk),
    .rst        (rst),
    .port_block (port_block),
    .vb_valid   (vb_valid),
    .vb_ready   (vb_ready),
    .vb_data    (vb_data),
    .vb_last    (vb_last),
    .rb_valid   (rb_valid),
    .rb_ready   (rb_ready),
    .rb_addr    (rb_addr),
    .rb_data    (rb_data),
    .vx_tdata   (vx_tdata),
    .vx_tuser   (vx_tuser),
    .vx_tlast   (vx_tlast),
    .vx_tvalid  (vx_tvalid),
    .vx_tready  (vx_tready)
  );

  always #0.5 clk = ~clk;

  // Test state
  beat_t  voxels[$];
  beat_t  readbacks[$];
  longint cycle = 0;
  int     errors = 0;
  int     voxel_count = 0;
  int     readback_count = 0;
  int     readbacks_mid_packet = 0;
  int     transfers = 0;
  int     drops = 0;

  // Stimulus settings
  int ready_mode = 0;
  int voxel_percent = 100;
  int readback_percent = 2;
  int max_packet = 12;
  bit finishing = 1'b0;

  // Voxel source state
  int         packet_left = 0;
  int         packet_number = 0;
  int         beat_number = 0;
  bit         source_in_packet = 1'b0;

  // Sink state
  bit         sink_in_packet = 1'b0;
  bit         held = 1'b0;
  bit [130:0] held_beat;
  bit         previous_ready = 1'b1;

  // Offer voxel packets with random gaps, holding each beat until taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      vb_valid <= 1'b0;
      packet_left <= 0;
      source_in_packet <= 1'b0;
    end else if (!vb_valid || vb_ready) begin
      if (vb_valid && vb_ready)
        voxels.push_back('{data: {2'b00, vb_data}, last: vb_last});
      if ($urandom_range(1, 100) <= voxel_percent || (finishing && packet_left != 0)) begin
        int left;
        left = packet_left;
        if (left == 0) begin
          left = $urandom_range(1, max_packet);
          packet_number <= packet_number + 1;
        end
        vb_valid <= 1'b1;
        vb_data <= {$urandom(), 30'($urandom()), 20'(packet_number), 12'(beat_number), 32'(cycle)};
        vb_last <= (left == 1);
        packet_left <= left - 1;
        beat_number <= beat_number + 1;
      end else begin
        vb_valid <= 1'b0;
      end
    end
  end

  // Offer readback beats at random times, often inside a packet
  always @(posedge clk) begin
    if (rst) begin
      rb_valid <= 1'b0;
    end else if (!rb_valid || rb_ready) begin
      if (rb_valid && rb_ready)
        readbacks.push_back('{data: {56'd0, rb_addr, rb_data}, last: 1'b1});
      if ($urandom_range(1, 100) <= readback_percent) begin
        rb_valid <= 1'b1;
        rb_addr <= 8'($urandom());
        rb_data <= {$urandom(), $urandom()};
      end else begin
        rb_valid <= 1'b0;
      end
    end
  end

  // Drive vx_tready in the selected pattern
  always @(posedge clk) begin
    bit ready;
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = $urandom_range(0, 1) == 1;
      2: ready = !previous_ready || $urandom_range(1, 100) > 20;
      3: ready = !previous_ready;
      default: ready = $urandom_range(1, 100) <= 10;
    endcase
    if (!ready && previous_ready)
      drops <= drops + 1;
    previous_ready <= ready;
    vx_tready <= ready;
  end

  // Check every port beat against the sources
  always @(posedge clk) begin
    if (port_block && vx_tvalid) begin
      $display("ERROR cycle %0d: vx_tvalid high while the port is blocked", cycle);
      errors++;
    end
    if (rst) begin
      held <= 1'b0;
      sink_in_packet <= 1'b0;
      voxels.delete();
      readbacks.delete();
    end else begin
      if (held && !vx_tvalid && !port_block) begin
        $display("ERROR cycle %0d: vx_tvalid fell before its transfer", cycle);
        errors++;
      end
      if (held && vx_tvalid && {vx_tuser, vx_tlast, vx_tdata} != held_beat) begin
        $display("ERROR cycle %0d: port beat changed before its transfer", cycle);
        errors++;
      end
      held <= vx_tvalid && !vx_tready;
      held_beat <= {vx_tuser, vx_tlast, vx_tdata};
      if (vx_tvalid && vx_tready) begin
        beat_t want;
        transfers++;
        if (watch_first) begin
          first_edge = cycle;
          watch_first = 1'b0;
        end
        if (vx_tuser == 2'd1) begin
          if (sink_in_packet) begin
            $display("ERROR cycle %0d: readback beat inside a voxel packet", cycle);
            errors++;
          end
          if (readbacks.size() == 0) begin
            $display("ERROR cycle %0d: unexpected readback beat %h", cycle, vx_tdata);
            errors++;
          end else begin
            want = readbacks.pop_front();
            if (want.data != vx_tdata || !vx_tlast) begin
              $display("ERROR cycle %0d: readback %h, expected %h", cycle, vx_tdata, want.data);
              errors++;
            end
          end
          readback_count++;
        end else if (vx_tuser == 2'd0) begin
          if (voxels.size() == 0) begin
            $display("ERROR cycle %0d: unexpected voxel beat %h", cycle, vx_tdata);
            errors++;
          end else begin
            want = voxels.pop_front();
            if (want.data != vx_tdata || want.last != vx_tlast) begin
              $display("ERROR cycle %0d: voxel %h last %0d, expected %h last %0d",
                       cycle, vx_tdata, vx_tlast, want.data, want.last);
              errors++;
            end
          end
          sink_in_packet <= !vx_tlast;
          voxel_count++;
        end else begin
          $display("ERROR cycle %0d: vx_tuser %0d", cycle, vx_tuser);
          errors++;
        end
      end
    end
  end

  // Count readbacks that were offered while a packet was open
  always @(posedge clk) begin
    if (!rst && rb_valid && rb_ready && source_in_packet)
      readbacks_mid_packet++;
    if (!rst && vb_valid && vb_ready)
      source_in_packet <= !vb_last;
  end

  // Stop the sources and wait for the port to empty
  task automatic drain();
    int saved_voxel = voxel_percent;
    int saved_readback = readback_percent;
    int idle = 0;
    @(negedge clk);
    voxel_percent = 0;
    readback_percent = 0;
    finishing = 1'b1;
    while (idle < 20) begin
      @(posedge clk);
      if (!vb_valid && !rb_valid && !vx_tvalid && voxels.size() == 0 && readbacks.size() == 0 && packet_left == 0)
        idle++;
      if (cycle > 64'd20_000_000) begin
        $display("ERROR: drain timed out");
        errors++;
        break;
      end
    end
    finishing = 1'b0;
    voxel_percent = saved_voxel;
    readback_percent = saved_readback;
  endtask

  // Hold rst_n low for the given number of edges
  task automatic pulse_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  longint start;
  longint release_edge;
  longint first_edge;
  bit     watch_first = 1'b0;
  int     first_transfer;

  initial begin
    $display("stream-out: reset");
    pulse_reset(16);
    repeat (6) @(posedge clk);

    // Throughput with the port always ready
    $display("stream-out: rate");
    ready_mode = 0;
    voxel_percent = 100;
    readback_percent = 0;
    max_packet = 64;
    @(negedge clk);
    first_transfer = transfers;
    start = cycle;
    repeat (1000) @(posedge clk);
    $display("stream-out: %0d beats in %0d cycles with vx_tready high", transfers - first_transfer, cycle - start);
    if (transfers - first_transfer < 995) begin
      $display("ERROR: the port does not sustain one beat per cycle");
      errors++;
    end
    drain();

    // Random traffic in every ready pattern
    for (int block = 0; block < 30; block++) begin
      @(negedge clk);
      ready_mode = block % 5;
      voxel_percent = (block % 3 == 0) ? 100 : $urandom_range(20, 100);
      readback_percent = $urandom_range(1, 20);
      max_packet = $urandom_range(1, 40);
      repeat (4000) @(posedge clk);
      drain();
      $display("stream-out: block %0d, ready pattern %0d, %0d voxels, %0d readbacks (%0d offered mid-packet), %0d ready drops, %0d errors",
               block, ready_mode, voxel_count, readback_count, readbacks_mid_packet, drops, errors);
    end

    // Reset at random points of the traffic
    $display("stream-out: reset in mid-traffic");
    for (int trial = 0; trial < 40; trial++) begin
      @(negedge clk);
      ready_mode = trial % 5;
      voxel_percent = $urandom_range(50, 100);
      readback_percent = $urandom_range(1, 20);
      max_packet = $urandom_range(2, 30);
      repeat ($urandom_range(1, 300)) @(posedge clk);
      pulse_reset((trial % 4 == 0) ? $urandom_range(1, 15) : 16);
      repeat ($urandom_range(0, 200)) @(posedge clk);
      drain();
    end
    $display("stream-out: %0d voxels, %0d readbacks, %0d errors after resets", voxel_count, readback_count, errors);

    // Offer a beat in the first cycle after release
    $display("stream-out: first transfer after reset");
    @(negedge clk);
    ready_mode = 0;
    voxel_percent = 100;
    readback_percent = 0;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle;
    watch_first = 1'b1;
    while (watch_first)
      @(posedge clk);
    $display("stream-out: rst_n high from edge j, source leaves reset at edge j+3, first port transfer at edge j+%0d",
             first_edge - release_edge);
    if (first_edge - release_edge != 5) begin
      $display("ERROR: first transfer after reset at edge j+%0d, expected j+5", first_edge - release_edge);
      errors++;
    end
    drain();

    if (errors == 0)
      $display("PASS stream-out: %0d voxel beats, %0d readback beats", voxel_count, readback_count);
    else
      $display("FAIL stream-out: %0d errors", errors);
    $finish;
  end

endmodule
