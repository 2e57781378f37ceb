// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HISTORY = 8192;
  localparam int EXTRA = 64;
  localparam int PATTERN = 48;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 'x;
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
  logic         vx_tready = 1'b0;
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

  // 100 MHz shift clock
  always #5 clk = ~clk;

  int          chain_length [CHAINS];
  bit          chain_inverted [CHAINS];
  logic [15:0] sent [HISTORY];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          longest;
  int          failed;
  int          seed;
  logic        expected;

  initial begin
    `include "scan_chains.svh"
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      errors[i] = 0;
      first_error[i] = -1;
      if (chain_length[i] > longest)
        longest = chain_length[i];
    end
    if (longest + EXTRA > HISTORY) begin
      $display("Scan: FAIL, chains of %0d flops exceed the testbench history", longest);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("Scan: shifting %0d cycles through %0d chains, longest %0d flops", longest + EXTRA, CHAINS, longest);

    // Shift a short random pattern, then hold its last bits
    // Each flip-flop toggles only while the pattern passes it, which keeps the
    // logic behind the chains quiet and the simulation short.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      if (cycle < PATTERN)
        sent[cycle] = $random(seed);
      else
        sent[cycle] = sent[cycle - 1];
      scan_in = sent[cycle];
      @(posedge clk);
      #2;

      // Compare each output with the bit sent one chain length earlier
      // Until the first bit arrives the output must still be unknown, which
      // shows that the chain is not shorter than traced.
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle + 1 < chain_length[i])
          expected = 1'bx;
        else
          expected = sent[cycle + 1 - chain_length[i]][i] ^ chain_inverted[i];
        if (scan_out[i] !== expected) begin
          if (errors[i] == 0)
            first_error[i] = cycle + 1;
          errors[i]++;
        end
      end
      if ((cycle + 1) % 256 == 0)
        $display("Scan: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0)
        $display("Scan: chain %2d: pass, %0d flops, %s", i, chain_length[i],
                 chain_inverted[i] ? "inverted" : "true");
      else begin
        $display("Scan: chain %2d: FAIL, %0d flops, %0d wrong cycles from edge %0d", i,
                 chain_length[i], errors[i], first_error[i]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
