// Reset unit testbench

module market_pag_reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_front;
  logic rst_lane;
  logic rst_network;
  logic rst_back;
  logic port_block;

  market_pag_reset dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_front   (rst_front),
    .rst_lane    (rst_lane),
    .rst_network (rst_network),
    .rst_back    (rst_back),
    .port_block  (port_block)
  );

  always #0.5 clk = ~clk;

  // Pin value sampled at each rising edge, newest first
  bit     sampled[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint edge_count = 0;
  int     errors = 0;
  int     checked = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    sampled[3] <= sampled[2];
    sampled[2] <= sampled[1];
    sampled[1] <= sampled[0];
    sampled[0] <= rst_n;
  end

  // Check the outputs after each edge
  // After edge e the units see the pin of edge e-2, and port_block covers edges e-3 to e.
  always @(negedge clk) begin
    if (edge_count >= 4) begin
      logic unit_reset;
      logic block;
      unit_reset = ~sampled[2];
      block = ~sampled[0] | ~sampled[1] | ~sampled[2] | ~sampled[3];
      if ({rst_front, rst_lane, rst_network, rst_back} !== {4{unit_reset}}) begin
        $display("ERROR after edge %0d: unit resets %b, expected %b", edge_count - 1,
                 {rst_front, rst_lane, rst_network, rst_back}, unit_reset);
        errors++;
      end
      if (port_block !== block) begin
        $display("ERROR after edge %0d: port_block %b, expected %b", edge_count - 1, port_block, block);
        errors++;
      end
      checked++;
    end
  end

  // Record on which edge each output changes
  longint block_high_edge;
  longint block_low_edge;
  longint unit_high_edge;
  longint unit_low_edge;
  logic   previous_block = 1'b1;
  logic   previous_unit = 1'b1;

  always @(negedge clk) begin
    if (port_block && !previous_block)
      block_high_edge = edge_count - 1;
    if (!port_block && previous_block)
      block_low_edge = edge_count - 1;
    if (rst_back && !previous_unit)
      unit_high_edge = edge_count - 1;
    if (!rst_back && previous_unit)
      unit_low_edge = edge_count - 1;
    previous_block = port_block;
    previous_unit = rst_back;
  end

  longint k;
  longint j;

  initial begin
    $display("reset: power-up with rst_n low");
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // Time a reset of the minimum length
    $display("reset: 16-cycle reset");
    rst_n = 1'b0;
    @(posedge clk);
    k = edge_count;
    repeat (15) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    j = edge_count;
    repeat (8) @(negedge clk);
    $display("reset: rst_n low at edge k = %0d, high from edge j = %0d", k, j);
    $display("reset: port_block high after edge k+%0d, units take reset at edge k+%0d",
             block_high_edge - k, unit_high_edge + 1 - k);
    $display("reset: units run from edge j+%0d, port_block low after edge j+%0d, first transfer at edge j+%0d",
             unit_low_edge + 1 - j, block_low_edge - j, block_low_edge + 1 - j);
    if (block_high_edge != k || unit_high_edge + 1 != k + 3 || unit_low_edge + 1 != j + 3 || block_low_edge + 1 != j + 4) begin
      $display("ERROR: reset edges differ from the specification");
      errors++;
    end

    // Random pulses, single cycles included
    $display("reset: random pulses");
    for (int i = 0; i < 5000; i++) begin
      @(negedge clk);
      if ($urandom_range(0, 3) == 0)
        rst_n = ~rst_n;
    end
    for (int i = 0; i < 500; i++) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat ($urandom_range(1, 20)) @(negedge clk);
      rst_n = 1'b1;
      repeat ($urandom_range(1, 20)) @(negedge clk);
    end

    if (errors == 0)
      $display("PASS reset: %0d edges checked", checked);
    else
      $display("FAIL reset: %0d errors", errors);
    $finish;
  end

endmodule
