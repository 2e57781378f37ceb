// Pose table wrapper

module market_pag_pose_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // The macro's behaviour for a read and a write of one word in one cycle is undefined.
  // Check only once reset has reached the unit, since the enables and
  // addresses are unknown before it.
  always_ff @(posedge clk) begin
    if (!rst && rd_en && wr_en)
      assert (rd_addr != wr_addr);
  end

endmodule
