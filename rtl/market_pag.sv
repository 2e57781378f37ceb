// Market-PAG lidar point aggregator

module market_pag #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // point stream in
  input  logic [127:0] pt_tdata,
  input  logic [15:0]  pt_tkeep,
  input  logic [1:0]   pt_tuser,
  input  logic         pt_tlast,
  input  logic         pt_tvalid,
  output logic         pt_tready,

  // voxel stream out
  output logic [127:0] vx_tdata,
  output logic [1:0]   vx_tuser,
  output logic         vx_tlast,
  output logic         vx_tvalid,
  input  logic         vx_tready,

  // camera-to-NPU pass-through
  input  logic [287:0] cam_npu_in,
  output logic [287:0] cam_npu_out
);

  // reset distribution
  logic rst_front;
  logic rst_lane;
  logic rst_network;
  logic rst_back;
  logic port_block;

  // stream in to interpolator
  logic        hdr_valid;
  logic        hdr_ready;
  logic [3:0]  hdr_age;
  logic [15:0] hdr_offset;
  logic        headers_pending;
  logic        host_rd_req;
  logic [5:0]  host_rd_addr;
  logic        host_rd_grant;

  // pose table ports
  logic        pose_rd_en;
  logic [5:0]  pose_rd_addr;
  logic [63:0] pose_rd_data;
  logic        pose_wr_en;
  logic [5:0]  pose_wr_addr;
  logic [63:0] pose_wr_data;

  // point queue to lane
  logic        pq_valid;
  logic        pq_ready;
  logic        pq_point;
  logic        pq_new_column;
  logic        pq_close;
  logic [55:0] pq_record;
  logic        lane_idle;
  logic [2:0]  cfg_shift;
  logic [47:0] cfg_origin;

  // interpolator to lane
  logic         pose_valid;
  logic         pose_ready;
  logic [143:0] pose_rot;
  logic [47:0]  pose_trans;
  logic [3:0]   pose_age;

  // lane to network
  logic        lw_valid;
  logic        lw_ready;
  logic        lw_word_valid;
  logic        lw_close;
  logic [63:0] lw_word;
  logic [2:0]  lw_shift;

  // network to banks
  logic [7:0]     bank_rd_en;
  logic [8*7-1:0] bank_rd_addr;
  logic [8*64-1:0] bank_rd_data;
  logic [7:0]     bank_wr_en;
  logic [8*7-1:0] bank_wr_addr;
  logic [8*64-1:0] bank_wr_data;

  // network to reducer
  logic         rr_valid;
  logic         rr_space;
  logic [511:0] rr_row;
  logic [2:0]   rr_shift;
  logic         rr_last;

  // reducer to stream out
  logic         vb_valid;
  logic         vb_ready;
  logic [125:0] vb_data;
  logic         vb_last;

  // readback to stream out
  logic        rb_valid;
  logic        rb_ready;
  logic [7:0]  rb_addr;
  logic [63:0] rb_data;

  // chains are stitched by the flow
  assign scan_out = '0;

  market_pag_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_front   (rst_front),
    .rst_lane    (rst_lane),
    .rst_network (rst_network),
    .rst_back    (rst_back),
    .port_block  (port_block)
  );

  market_pag_stream_in #(
    .W (W)
  ) u_stream_in (
    .clk             (clk),
    .rst             (rst_front),
    .port_block      (port_block),
    .test_enable     (scan_en),
    .pt_tdata        (pt_tdata),
    .pt_tkeep        (pt_tkeep),
    .pt_tuser        (pt_tuser),
    .pt_tlast        (pt_tlast),
    .pt_tvalid       (pt_tvalid),
    .pt_tready       (pt_tready),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_age         (hdr_age),
    .hdr_offset      (hdr_offset),
    .headers_pending (headers_pending),
    .host_rd_req     (host_rd_req),
    .host_rd_addr    (host_rd_addr),
    .host_rd_grant   (host_rd_grant),
    .pose_rd_data    (pose_rd_data),
    .pose_wr_en      (pose_wr_en),
    .pose_wr_addr    (pose_wr_addr),
    .pose_wr_data    (pose_wr_data),
    .pq_valid        (pq_valid),
    .pq_ready        (pq_ready),
    .pq_point        (pq_point),
    .pq_new_column   (pq_new_column),
    .pq_close        (pq_close),
    .pq_record       (pq_record),
    .lane_idle       (lane_idle),
    .cfg_shift       (cfg_shift),
    .cfg_origin      (cfg_origin),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_addr         (rb_addr),
    .rb_data         (rb_data)
  );

  market_pag_pose_table u_pose_table (
    .clk     (clk),
    .rst     (rst_front),
    .rd_en   (pose_rd_en),
    .rd_addr (pose_rd_addr),
    .rd_data (pose_rd_data),
    .wr_en   (pose_wr_en),
    .wr_addr (pose_wr_addr),
    .wr_data (pose_wr_data)
  );

  market_pag_interp u_interp (
    .clk             (clk),
    .rst             (rst_front),
    .test_enable     (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_age         (hdr_age),
    .hdr_offset      (hdr_offset),
    .headers_pending (headers_pending),
    .host_rd_req     (host_rd_req),
    .host_rd_addr    (host_rd_addr),
    .host_rd_grant   (host_rd_grant),
    .pose_rd_en      (pose_rd_en),
    .pose_rd_addr    (pose_rd_addr),
    .pose_rd_data    (pose_rd_data),
    .pose_valid      (pose_valid),
    .pose_ready      (pose_ready),
    .pose_rot        (pose_rot),
    .pose_trans      (pose_trans),
    .pose_age        (pose_age)
  );

  market_pag_lane u_lane (
    .clk           (clk),
    .rst           (rst_lane),
    .test_enable   (scan_en),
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

  market_pag_network #(
    .W (W)
  ) u_network (
    .clk           (clk),
    .rst           (rst_network),
    .test_enable   (scan_en),
    .lw_valid      (lw_valid),
    .lw_ready      (lw_ready),
    .lw_word_valid (lw_word_valid),
    .lw_close      (lw_close),
    .lw_word       (lw_word),
    .lw_shift      (lw_shift),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .rr_valid      (rr_valid),
    .rr_space      (rr_space),
    .rr_row        (rr_row),
    .rr_shift      (rr_shift),
    .rr_last       (rr_last)
  );

  market_pag_bank u_bank [7:0] (
    .clk     (clk),
    .rst     (rst_network),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data)
  );

  market_pag_reducer u_reducer (
    .clk         (clk),
    .rst         (rst_back),
    .test_enable (scan_en),
    .rr_valid    (rr_valid),
    .rr_space    (rr_space),
    .rr_row      (rr_row),
    .rr_shift    (rr_shift),
    .rr_last     (rr_last),
    .vb_valid    (vb_valid),
    .vb_ready    (vb_ready),
    .vb_data     (vb_data),
    .vb_last     (vb_last)
  );

  market_pag_stream_out u_stream_out (
    .clk        (clk),
    .rst        (rst_back),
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

  market_pag_passthru u_passthru (
    .clk         (clk),
    .cam_npu_in  (cam_npu_in),
    .cam_npu_out (cam_npu_out)
  );

endmodule
