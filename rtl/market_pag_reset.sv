// Reset register and distribution tree

module market_pag_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_front,
  output logic rst_lane,
  output logic rst_network,
  output logic rst_back,
  output logic port_block
);

  localparam int Groups = 4;

  logic              pin_reset;
  logic [Groups-1:0] tree_first;
  logic [Groups-1:0] tree_second;

  // Register the pin
  always_ff @(posedge clk) begin
    pin_reset <= ~rst_n;
  end

  // Replicate both tree stages per group
  // The copies are logically equal, so keep on each flip-flop stops synthesis
  // from merging them; each copy is placed beside its own group.
  for (genvar g = 0; g < Groups; g++) begin : g_tree
    (* keep *) always_ff @(posedge clk) begin
      tree_first[g] <= pin_reset;
    end

    (* keep *) always_ff @(posedge clk) begin
      tree_second[g] <= tree_first[g];
    end
  end

  assign rst_front = tree_second[0];
  assign rst_lane = tree_second[1];
  assign rst_network = tree_second[2];
  assign rst_back = tree_second[3];

  // Block the ports until one cycle after the last stage releases
  always_ff @(posedge clk) begin
    port_block <= ~rst_n | pin_reset | (|tree_first) | (|tree_second);
  end

endmodule
