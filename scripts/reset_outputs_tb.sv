// Output states after reset, four-state
`timescale 1ns/1ps

module reset_outputs_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] pt_tdata = '0;
  logic [15:0]  pt_tkeep = '0;
  logic [1:0]   pt_tuser = '0;
  logic         pt_tlast = 1'b0;
  logic         pt_tvalid = 1'b0;
  logic         pt_tready;
  logic [127:0] vx_tdata;
  logic [1:0]   vx_tuser;
  logic         vx_tlast;
  logic         vx_tvalid;
  logic         vx_tready = 1'b1;
  logic [287:0] cam_npu_in = '0;
  logic [287:0] cam_npu_out;

  market_pag dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pt_tdata    (pt_tdata),
    .pt_tkeep    (pt_tkeep),
    .pt_tuser    (pt_tuser),
    .pt_tlast    (pt_tlast),
    .pt_tvalid   (pt_tvalid),
    .pt_tready   (pt_tready),
    .vx_tdata    (vx_tdata),
    .vx_tuser    (vx_tuser),
    .vx_tlast    (vx_tlast),
    .vx_tvalid   (vx_tvalid),
    .vx_tready   (vx_tready),
    .cam_npu_in  (cam_npu_in),
    .cam_npu_out (cam_npu_out)
  );

  always #0.5 clk = ~clk;

  // Unknown samples of each control output
  localparam int CONTROLS = 6;
  string names [CONTROLS] = '{"pt_tready", "vx_tvalid", "vx_tlast", "vx_tuser[0]", "vx_tuser[1]", "scan_out"};
  int    unknown [CONTROLS];
  int    first_unknown [CONTROLS];
  int    cycle;
  int    failed;
  int    beats_sent;
  int    beats_received;
  bit    checking = 1'b0;
  logic  [CONTROLS-1:0] state_unknown;

  // Count voxel stream transfers at each rising edge, then sample the
  // outputs shortly after it once reset is released
  always @(posedge clk) begin
    if (checking && vx_tvalid === 1'b1 && vx_tready === 1'b1)
      beats_received++;
    #0.1;
    if (checking) begin
      state_unknown[0] = $isunknown(pt_tready);
      state_unknown[1] = $isunknown(vx_tvalid);
      state_unknown[2] = $isunknown(vx_tlast);
      state_unknown[3] = $isunknown(vx_tuser[0]);
      state_unknown[4] = $isunknown(vx_tuser[1]);
      state_unknown[5] = $isunknown(scan_out);
      for (int i = 0; i < CONTROLS; i++) begin
        if (state_unknown[i]) begin
          if (unknown[i] == 0)
            first_unknown[i] = cycle;
          unknown[i]++;
        end
      end
    end
    cycle++;
  end

  // Vary vx_tready in a fixed pattern
  always @(negedge clk)
    if (checking)
      vx_tready <= (cycle % 5) != 3;

  // Send one beat and wait for it to transfer, up to 64 cycles
  task automatic send(input logic [1:0] user, input logic [127:0] data, input logic [15:0] keep);
    @(negedge clk);
    pt_tuser = user;
    pt_tdata = data;
    pt_tkeep = keep;
    pt_tvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge clk);
      if (pt_tready === 1'b1) begin
        beats_sent++;
        break;
      end
    end
    @(negedge clk);
    pt_tvalid = 1'b0;
    pt_tdata = '0;
  endtask

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
    cycle = 0;
    beats_sent = 0;
    beats_received = 0;
    for (int bit_index = 0; bit_index < 288; bit_index++)
      cam_npu_in[bit_index] = bit_index % 3 == 0;

    // Hold reset for the specified minimum, then release it after a falling edge
    $display("Reset: rst_n low for %0d cycles, every input known", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    cycle = 0;
    $display("Reset: released, checking the control outputs for %0d cycles", RUN_CYCLES);

    // Idle, then read EDGE, ORIGIN and STATUS, then a point beat without a header
    repeat (40) @(posedge clk);
    send(2'd3, 128'h40, '0);
    send(2'd3, 128'h41, '0);
    send(2'd3, 128'h42, '0);
    send(2'd0, {64'h0011_0022_0033_0044, 64'h0055_0066_0077_0088}, 16'hFFFF);
    while (cycle < RUN_CYCLES)
      @(posedge clk);
    #0.2;

    // Report
    $display("Reset: %0d beats sent, %0d voxel stream beats received", beats_sent, beats_received);
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0)
        $display("Reset: %-11s known in every cycle", names[i]);
      else begin
        $display("Reset: %-11s FAIL, unknown in %0d cycles from cycle %0d", names[i], unknown[i],
                 first_unknown[i]);
        failed++;
      end
    end
    $display("Reset: vx_tdata has %0d unknown bits, cam_npu_out %0d, at the end (data, not checked)",
             $countbits(vx_tdata, 1'bx, 1'bz), $countbits(cam_npu_out, 1'bx, 1'bz));
    if (failed == 0 && beats_sent == 4 && beats_received == 3)
      $display("RESET OUTPUTS PASS");
    else if (failed == 0)
      $display("RESET OUTPUTS FAIL, %0d of 4 beats accepted, %0d of 3 readback beats received",
               beats_sent, beats_received);
    else
      $display("RESET OUTPUTS FAIL, %0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
