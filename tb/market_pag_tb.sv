// Market-PAG top-level testbench

`timescale 1ns / 1ps

module market_pag_tb;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [127:0] pt_tdata;
  logic [15:0]  pt_tkeep;
  logic [1:0]   pt_tuser;
  logic         pt_tlast;
  logic         pt_tvalid;
  logic         pt_tready;
  logic [127:0] vx_tdata;
  logic [1:0]   vx_tuser;
  logic         vx_tlast;
  logic         vx_tvalid;
  logic         vx_tready;
  logic [287:0] cam_npu_in;
  logic [287:0] cam_npu_out;

  market_pag dut (.*);

  market_pag_bench bench (.*);

endmodule
