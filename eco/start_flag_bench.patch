--- a/model/market_pag_model_pkg.sv
+++ b/model/market_pag_model_pkg.sv
@@ -68,6 +68,7 @@
     // expected outputs
     logic [127:0] voxel_data[$];
     bit           voxel_last[$];
+    bit           voxel_first[$];
     logic [127:0] readback_data[$];
 
     // statistics
@@ -249,6 +250,7 @@
         end
         voxel_data.push_back(voxel_beat(words[i], s, mask, count));
         voxel_last.push_back(1'b0);
+        voxel_first.push_back(i == 0);
         i = j;
       end
       if (i > 0)
--- a/tb/market_pag_bench.sv
+++ b/tb/market_pag_bench.sv
@@ -48,7 +48,8 @@
     READY_ALWAYS,
     READY_RANDOM,
     READY_DROPS,
-    READY_LOW
+    READY_LOW,
+    READY_EDGES
   } ready_mode_t;
 
   typedef enum int {
@@ -71,6 +72,8 @@
   // cycle count and errors
   longint cycle = 0;
   int     errors = 0;
+  string  phase_name = "";
+  string  first_failed_phase = "";
   longint last_progress = 0;
   bit     finished = 0;
   bit     clock_started = 0;
@@ -106,6 +109,29 @@
   logic         hold_last = 0;
   int     stall_cycles = 0;
 
+  // holds on packet edges
+  int     edge_span = 1;
+  bit     edge_on_first = 1;
+  bit     edge_on_last = 1;
+  int     edge_left = 0;
+  bit     edge_held = 0;
+
+  // start flag cases seen
+  bit     flag_quiet = 1;
+  bit     port_first = 0;
+  bit     packet_ended = 0;
+  bit     after_readback = 0;
+  bit     cut_by_reset = 0;
+  longint voxels_since_reset = 0;
+  longint single_beats = 0;
+  longint first_after_reset_beats = 0;
+  longint cut_then_first = 0;
+  longint readback_then_first = 0;
+  longint stalled_first_cycles = 0;
+  longint stalled_last_cycles = 0;
+  longint resets_on_first = 0;
+  longint quiet_cycles = 0;
+
   // reset sequencer
   bit     in_reset = 1;
   bit     reset_request = 0;
@@ -157,14 +183,18 @@
   // Report one error and stop after too many
   function automatic void fail(string message);
     errors++;
+    if (errors == 1)
+      first_failed_phase = phase_name;
     if (errors <= MAX_ERRORS)
-      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
+      $display("BENCH FAIL %s cycle %0d%s: %s", test_name, cycle, (phase_name == "") ? "" : {", phase ", phase_name},
+               message);
     if (errors == MAX_ERRORS)
       stop_run("too many errors");
   endfunction
 
   // Print the summary and end the run
   function automatic void stop_run(string reason);
+    string first_text;
     if (finished)
       return;
     finished = 1;
@@ -173,12 +203,13 @@
     $display("summary %s: %0d resets after the first, %0d of all %0d releases followed by a transfer at edge j+4",
              test_name, resets_done, first_transfers, resets_done + 1);
     $display("FIGURE cycles %0d", cycle);
+    first_text = (first_failed_phase == "") ? "" : {", the first in phase ", first_failed_phase};
     if (errors == 0 && reason == "")
       $display("BENCH PASS");
     else if (reason == "")
-      $display("BENCH FAIL %s: %0d errors", test_name, errors);
+      $display("BENCH FAIL %s: %0d errors%s", test_name, errors, first_text);
     else
-      $display("BENCH FAIL %s: %s, %0d errors", test_name, reason, errors);
+      $display("BENCH FAIL %s: %s, %0d errors%s", test_name, reason, errors, first_text);
     $finish;
   endfunction
 
@@ -243,13 +274,32 @@
     if (!in_reset && cycle > reset_first_high + 2 && ^{sample_pt_tready, sample_vx_tvalid} === 1'bx)
       fail("pt_tready or vx_tvalid is unknown");
 
+    // Check that vx_tuser[1] is 0 from the port reset to the first beat
+    if (sample_vx_tvalid === 1'b1) begin
+      flag_quiet = 0;
+    end else if (flag_quiet && cycle >= reset_first_low + 3) begin
+      quiet_cycles++;
+      if (sample_vx_tuser[1] !== 1'b0)
+        fail($sformatf("vx_tuser[1] is %b after reset, before the first beat (rst_n low from edge %0d)",
+                       sample_vx_tuser[1], reset_first_low));
+    end
+
     check_passthrough(sample_cam);
 
+    // Hold vx_tready low on first and last beats in READY_EDGES
+    port_first = (sample_vx_tvalid === 1'b1) && first_expected(sample_vx_tuser);
+    if (ready_mode == READY_EDGES && sample_vx_tvalid === 1'b1 && !edge_held
+        && ((edge_on_first && port_first) || (edge_on_last && sample_vx_tlast === 1'b1))) begin
+      edge_left = edge_span;
+      edge_held = 1;
+    end
+
     // Drive vx_tready
     case (ready_mode)
       READY_ALWAYS: ready = 1;
       READY_RANDOM: ready = ($urandom_range(99) < ready_percent);
       READY_DROPS:  ready = !ready_previous || ($urandom_range(99) >= drop_percent);
+      READY_EDGES:  ready = (edge_left == 0);
       default:      ready = 0;
     endcase
     ready_previous = ready;
@@ -257,6 +307,11 @@
     out_fire = (sample_vx_tvalid === 1'b1) && ready;
     if (out_fire)
       take_output(sample_vx_tdata, sample_vx_tuser, sample_vx_tlast);
+    if (edge_left > 0)
+      edge_left--;
+    if (out_fire)
+      edge_held = 0;
+    count_stalls(sample_vx_tvalid, sample_vx_tuser, sample_vx_tlast, ready);
     if (sample_vx_tvalid === 1'b1 && !ready)
       stall_cycles++;
     else
@@ -359,11 +414,20 @@
     resets_done++;
     $display("reset %0d: rst_n low from edge %0d, %0d voxels and %0d readbacks dropped", resets_done,
              reset_first_low, model.voxel_data.size() - voxel_index, model.readback_data.size() - readback_index);
+    if (port_first && !vx_tready)
+      resets_on_first++;
     model.reset();
     voxel_index = model.voxel_data.size();
     readback_index = model.readback_data.size();
+    cut_by_reset = in_packet;
     in_packet = 0;
     packet_beat = 0;
+    flag_quiet = 1;
+    packet_ended = 0;
+    after_readback = 0;
+    voxels_since_reset = 0;
+    edge_left = 0;
+    edge_held = 0;
   endfunction
 
   // Compare the bus with the input of two edges before
@@ -409,11 +473,15 @@
   // Compare a transferred voxel-stream beat with the model
   function automatic void take_output(logic [127:0] data, logic [1:0] user, logic last);
     last_progress = cycle;
-    if (user == 2'd0) begin
+    if (user[0] === 1'b0) begin
       voxels_received++;
       if (voxel_index >= model.voxel_data.size()) begin
-        fail($sformatf("unexpected voxel beat %s last %b", voxel_text(data), last));
+        fail($sformatf("unexpected voxel beat %s last %b first %b", voxel_text(data), last, user[1]));
       end else begin
+        if (user[1] !== model.voxel_first[voxel_index])
+          fail($sformatf("voxel %0d (packet %0d beat %0d): vx_tuser[1] is %b, expected %b", voxel_index,
+                         packets_received, packet_beat, user[1], model.voxel_first[voxel_index]));
+        count_first(model.voxel_first[voxel_index], model.voxel_last[voxel_index]);
         if (data !== model.voxel_data[voxel_index] || last !== model.voxel_last[voxel_index])
           fail($sformatf("voxel %0d (packet %0d beat %0d): expected %s last %b, got %s last %b",
                          voxel_index, packets_received, packet_beat,
@@ -424,16 +492,23 @@
       if ((reset_trigger == TRIGGER_VOXEL_BEAT && packet_beat == trigger_value)
           || (reset_trigger == TRIGGER_VOXEL_LAST && last === 1'b1))
         reset_request = 1;
+      voxels_since_reset++;
+      after_readback = 0;
+      cut_by_reset = 0;
       if (last === 1'b1) begin
         packets_received++;
+        packet_ended = 1;
         in_packet = 0;
         packet_beat = 0;
       end else begin
         in_packet = 1;
         packet_beat++;
       end
-    end else if (user == 2'd1) begin
+    end else if (user[0] === 1'b1) begin
       readbacks_received++;
+      after_readback = packet_ended && !in_packet;
+      if (user[1] !== 1'b0)
+        fail($sformatf("readback beat with vx_tuser[1] %b", user[1]));
       if (in_packet)
         fail($sformatf("readback beat inside the voxel packet of tile %0d, after its beat %0d", packets_received,
                        packet_beat));
@@ -455,6 +530,37 @@
     end
   endfunction
 
+  // Tell whether the port's beat is the first voxel of a packet, by the model
+  function automatic bit first_expected(logic [1:0] user);
+    return user[0] === 1'b0 && voxel_index < model.voxel_data.size() && model.voxel_first[voxel_index];
+  endfunction
+
+  // Count the start flag cases that a transferred voxel beat shows
+  function automatic void count_first(bit first, bit last);
+    if (!first)
+      return;
+    if (last)
+      single_beats++;
+    if (after_readback)
+      readback_then_first++;
+    if (voxels_since_reset == 0)
+      first_after_reset_beats++;
+    if (cut_by_reset)
+      cut_then_first++;
+  endfunction
+
+  // Count stalls on a first beat, and on a last beat with the next packet expected
+  function automatic void count_stalls(logic valid, logic [1:0] user, logic last, bit ready);
+    int next;
+    if (valid !== 1'b1 || ready)
+      return;
+    if (port_first)
+      stalled_first_cycles++;
+    next = (user[0] === 1'b0) ? voxel_index + 1 : voxel_index;
+    if (last === 1'b1 && next < model.voxel_data.size())
+      stalled_last_cycles++;
+  endfunction
+
   // Stimulus
 
   function automatic int pick_gap();
@@ -634,9 +740,35 @@
     push_header($urandom_range(15), $urandom_range(SWEEP_UNITS), 1);
   endfunction
 
+  // Write the identity pose to channel 0, the only channel of the start flag tests
+  function automatic void write_flat_pose();
+    pose_t pose;
+    pose.q = '{1.0, 0.0, 0.0, 0.0};
+    pose.t = '{0.0, 0.0, 0.0};
+    write_channel(0, pose, pose, SWEEP_RECIPROCAL, 1.0);
+  endfunction
+
+  // Queue a tile of a given number of voxels in a row along x, at the reset edge of 16 cm
+  // The header closes the tile before, so each call gives one packet.
+  function automatic void push_voxel_tile(int voxels, int points_per_voxel = 1);
+    logic [63:0] records[$];
+    int y;
+    int z;
+    y = 16 * $urandom_range(200) - 1600;
+    z = 16 * $urandom_range(20);
+    for (int v = 0; v < voxels; v++)
+      for (int p = 0; p < points_per_voxel; p++)
+        records.push_back(record(16 * v - 512 + $urandom_range(15), y + $urandom_range(15), z + $urandom_range(15),
+                                 $urandom_range(255)));
+    records.shuffle();
+    push_header(0, $urandom_range(SWEEP_UNITS), 1);
+    push_records(records);
+  endfunction
+
   // Scenario steps
 
   function automatic void phase(string name);
+    phase_name = name;
     $display("phase %s at cycle %0d: %s", test_name, cycle, name);
   endfunction
 
@@ -1048,6 +1180,7 @@
     longint header_beat;
     int sector;
 
+    flag_reset_phases();
     write_driving_poses(60.0, 0.05);
     drain(50);
     sector = 0;
@@ -1153,6 +1286,7 @@
 
     tile_sizes = '{1, 7, 8, 9, 255, 257};
     edges = '{16, 4, 64};
+    flag_one_voxel_phase();
     write_driving_poses(60.0, 0.05);
     drain(50);
     for (int pass = 0; pass < 3; pass++) begin
@@ -1231,6 +1365,7 @@
     illegal = '{2, 128, 3, 0, 5, 127, 12, 96};
     addresses = '{8'h43, 8'h44, 8'h7F, 8'h80, 8'hC1, 8'hFF};
 
+    flag_readback_phase();
     write_driving_poses(60.0, 0.05);
 
     phase("register reset values");
@@ -1734,6 +1869,7 @@
   task automatic test_stall();
     int sector;
 
+    flag_stall_phases();
     write_driving_poses(60.0, 0.05);
     sector = 0;
     for (int round = 0; round < 6; round++) begin
@@ -1823,6 +1959,193 @@
     drain();
   endtask
 
+  // Start flag phases
+  // Each opens its run, so that a fault of the flag is first seen in the phase
+  // that was built for it and not in an older phase of the same run.
+
+  // Fail when a start flag phase did not reach its case
+  function automatic void expect_case(string what, longint count);
+    $display("stimulus: %0d %s", count, what);
+    if (count == 0)
+      fail($sformatf("stimulus fault: no %s", what));
+  endfunction
+
+  // Hold vx_tready low until the port has held a beat for a number of cycles
+  task automatic hold_output(int cycles);
+    ready_mode = READY_LOW;
+    while (stall_cycles < cycles)
+      @(posedge clk);
+  endtask
+
+  task automatic flag_reset_phases();
+    longint earlier;
+    longint quiet_earlier;
+
+    write_flat_pose();
+
+    phase("start flag on the first packet after reset");
+    earlier = first_after_reset_beats;
+    push_voxel_tile(5);
+    push_flush();
+    drain(10);
+    reset_now();
+    push_voxel_tile(4);
+    push_flush();
+    drain(10);
+
+    // Reset while a tile sorts, then send another
+    push_voxel_tile(6);
+    push_flush();
+    reset_on(TRIGGER_INPUT_BEAT, beats_pending());
+    push_voxel_tile(3, 2);
+    push_flush();
+    drain(10);
+    expect_case("first voxel beats after a reset", first_after_reset_beats - earlier);
+
+    phase("start flag after a reset inside a packet");
+    earlier = cut_then_first;
+    drop_percent = 30;
+    for (int k = 0; k < 2; k++) begin
+      ready_mode = (k == 0) ? READY_ALWAYS : READY_DROPS;
+      push_voxel_tile(12);
+      push_flush();
+      reset_on(TRIGGER_VOXEL_BEAT, (k == 0) ? 0 : 5);
+      push_voxel_tile(4);
+      push_flush();
+      drain(10);
+    end
+    ready_mode = READY_ALWAYS;
+    expect_case("first voxel beats after a reset that cut a packet", cut_then_first - earlier);
+
+    phase("start flag low from reset to the first beat");
+    earlier = resets_on_first;
+    quiet_earlier = quiet_cycles;
+
+    // Reset while the port holds a first beat
+    ready_mode = READY_EDGES;
+    edge_span = 40;
+    edge_on_first = 1;
+    edge_on_last = 0;
+    push_voxel_tile(5);
+    push_flush();
+    reset_on(TRIGGER_STALL, 20);
+    ready_mode = READY_ALWAYS;
+    idle(60);
+
+    // Reset while the port holds a last beat and the next packet waits
+    ready_mode = READY_EDGES;
+    edge_on_first = 0;
+    edge_on_last = 1;
+    push_voxel_tile(3);
+    push_voxel_tile(1);
+    push_flush();
+    reset_on(TRIGGER_STALL, 20);
+    ready_mode = READY_ALWAYS;
+    idle(60);
+    push_voxel_tile(2);
+    push_flush();
+    drain(10);
+    expect_case("resets while the port held a first voxel beat", resets_on_first - earlier);
+    expect_case("cycles checked between reset and the first beat", quiet_cycles - quiet_earlier);
+  endtask
+
+  task automatic flag_stall_phases();
+    longint earlier;
+
+    write_flat_pose();
+
+    // Hold only first beats of packets of two or more voxels, so that no first
+    // beat passes through the skid entry in this phase
+    phase("start flag held in the port entry");
+    earlier = stalled_first_cycles;
+    ready_mode = READY_EDGES;
+    edge_on_first = 1;
+    edge_on_last = 0;
+    edge_span = 3;
+    push_voxel_tile(3);
+    push_voxel_tile(2);
+    push_flush();
+    drain(10);
+    edge_span = 1;
+    push_voxel_tile(4);
+    push_voxel_tile(2);
+    push_flush();
+    drain(10);
+    ready_mode = READY_ALWAYS;
+    expect_case("cycles with vx_tready low on a first voxel beat", stalled_first_cycles - earlier);
+
+    // Hold a one-voxel packet until the next packet waits behind it, then hold last beats
+    phase("start flag held in the skid entry");
+    earlier = stalled_last_cycles;
+    push_voxel_tile(1);
+    push_voxel_tile(3);
+    push_voxel_tile(1);
+    push_voxel_tile(2);
+    push_flush();
+    hold_output(350);
+    ready_mode = READY_EDGES;
+    edge_on_first = 0;
+    edge_on_last = 1;
+    edge_span = 3;
+    drain(10);
+    ready_mode = READY_ALWAYS;
+    expect_case("cycles with vx_tready low on a last beat, the next packet expected", stalled_last_cycles - earlier);
+  endtask
+
+  task automatic flag_readback_phase();
+    longint earlier;
+
+    write_flat_pose();
+    drain(10);
+
+    phase("start flag after readback beats between packets");
+    earlier = readback_then_first;
+    push_voxel_tile(5);
+    push_flush();
+    drain(10);
+    push_read(8'(STATUS_ADDR));
+    push_voxel_tile(3);
+    push_flush();
+    drain(10);
+
+    // Send the read once a two-voxel packet fills the port and skid entries,
+    // so that its response is taken while the next packet's first beat waits
+    push_voxel_tile(2);
+    push_voxel_tile(3);
+    push_flush();
+    hold_output(350);
+    push_read(8'(EDGE_ADDR));
+    idle(20);
+    ready_mode = READY_ALWAYS;
+    drain(10);
+    expect_case("readback beats between packets followed by a first voxel beat", readback_then_first - earlier);
+  endtask
+
+  task automatic flag_one_voxel_phase();
+    longint earlier;
+
+    write_flat_pose();
+
+    phase("start flag on one-voxel packets");
+    earlier = single_beats;
+    push_voxel_tile(1);
+    push_voxel_tile(1, 3);
+    push_voxel_tile(4);
+    push_voxel_tile(1);
+    push_flush();
+    drain(10);
+
+    // Repeat under single-cycle drops of vx_tready
+    ready_mode = READY_DROPS;
+    drop_percent = 50;
+    push_voxel_tile(1);
+    push_voxel_tile(1, 2);
+    push_flush();
+    drain(10);
+    ready_mode = READY_ALWAYS;
+    expect_case("one-voxel packets", single_beats - earlier);
+  endtask
+
   // Run
 
   initial begin
