// Lane sort word bits

module compare_bit0_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         pq_valid,
  input  logic         pq_point,
  input  logic         pq_new_column,
  input  logic         pq_close,
  input  logic [55:0]  pq_record,
  input  logic [2:0]   cfg_shift,
  input  logic [47:0]  cfg_origin,
  input  logic         pose_valid,
  input  logic [143:0] pose_rot,
  input  logic [47:0]  pose_trans,
  input  logic [3:0]   pose_age,
  input  logic         lw_ready
);

  logic        pq_ready;
  logic        lane_idle;
  logic        pose_ready;
  logic        lw_valid;
  logic        lw_word_valid;
  logic        lw_close;
  logic [63:0] lw_word;
  logic [2:0]  lw_shift;

  market_pag_lane u_lane (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .pq_valid      (pq_valid),
    .pq_ready      (pq_ready),
    .pq_point      (pq_point),
    .pq_new_column (pq_new_column),
    .pq_close      (pq_close),
    .pq_record     (pq_record),
    .lane_idle     (lane_idle),
    .cfg_shift     (cfg_shift),
    .cfg_origin    (cfg_origin),
    .pose_valid    (pose_valid),
    .pose_ready    (pose_ready),
    .pose_rot      (pose_rot),
    .pose_trans    (pose_trans),
    .pose_age      (pose_age),
    .lw_valid      (lw_valid),
    .lw_ready      (lw_ready),
    .lw_word_valid (lw_word_valid),
    .lw_close      (lw_close),
    .lw_word       (lw_word),
    .lw_shift      (lw_shift)
  );

  // cycles since the first reset cycle
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age == 2'd0) begin
      assume (rst);
    end
  end

  // output word and the spare behind it
  always_comb begin
    if (age >= 2'd1) begin
      if (lw_valid) begin
        lane_word: assert (lw_word[2:0] == 3'b000);
      end
      if (u_lane.spare_valid) begin
        assert (u_lane.spare_word[2:0] == 3'b000);
      end
    end
  end

endmodule
