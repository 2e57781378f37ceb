// Camera-to-NPU pass-through

module market_pag_passthru (
  input  logic         clk,
  input  logic [287:0] cam_npu_in,
  output logic [287:0] cam_npu_out
);

  logic [287:0] north_stage;
  logic [287:0] south_stage_inverted;

  // Delay the bus by two edges
  // The kit's flip-flop has only an inverted output, so the south stage holds
  // the inverted word; mapping then cancels both inversions and leaves no gate
  // on the bus. Neither stage is reset, so the latency holds through reset.
  always_ff @(posedge clk) begin
    north_stage <= cam_npu_in;
    south_stage_inverted <= ~north_stage;
  end

  assign cam_npu_out = ~south_stage_inverted;

endmodule
