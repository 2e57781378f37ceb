// Pass-through unit testbench

module market_pag_passthru_tb;

  logic         clk = 1'b0;
  logic [287:0] cam_npu_in = '0;
  logic [287:0] cam_npu_out;

  market_pag_passthru dut (
    .clk         (clk),
    .cam_npu_in  (cam_npu_in),
    .cam_npu_out (cam_npu_out)
  );

  always #0.5 clk = ~clk;

  logic [287:0] sent[$];
  int           errors = 0;
  int           checked = 0;
  int           latency = -1;

  // Draw a random bus word
  function automatic logic [287:0] random_word();
    logic [287:0] value;
    for (int i = 0; i < 9; i++)
      value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  // Find the latency of one marked word
  task automatic measure();
    int edges = 0;
    logic [287:0] marker;
    marker = random_word();
    @(negedge clk);
    cam_npu_in = marker;
    @(negedge clk);
    cam_npu_in = ~marker;
    edges = 1;
    while (cam_npu_out !== marker && edges < 10) begin
      @(negedge clk);
      edges++;
    end
    latency = edges;
  endtask

  initial begin
    $display("pass-through: latency");
    repeat (3) @(negedge clk);
    measure();
    $display("pass-through: marked word arrived after %0d rising edges", latency);
    if (latency != 2) begin
      $display("ERROR: latency %0d, expected 2", latency);
      errors++;
    end

    // Compare every cycle with the word sent two edges earlier
    $display("pass-through: random words");
    for (int i = 0; i < 20000; i++) begin
      @(negedge clk);
      if (sent.size() == 2) begin
        logic [287:0] want;
        want = sent.pop_front();
        if (cam_npu_out !== want) begin
          $display("ERROR edge %0d: out %h, expected %h", i, cam_npu_out, want);
          errors++;
        end
        checked++;
      end
      cam_npu_in = random_word();
      sent.push_back(cam_npu_in);
    end

    if (errors == 0)
      $display("PASS pass-through: latency %0d cycles, %0d words checked", latency, checked);
    else
      $display("FAIL pass-through: %0d errors", errors);
    $finish;
  end

endmodule
