// Voxel stream output

module market_pag_stream_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         vb_valid,
  output logic         vb_ready,
  input  logic [125:0] vb_data,
  input  logic         vb_last,
  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic [7:0]   rb_addr,
  input  logic [63:0]  rb_data,
  output logic [127:0] vx_tdata,
  output logic [1:0]   vx_tuser,
  output logic         vx_tlast,
  output logic         vx_tvalid,
  input  logic         vx_tready
);

  // Readback holding register
  logic        readback_valid;
  logic [7:0]  readback_addr;
  logic [63:0] readback_data;

  // Packet state and source choice
  logic         in_packet;
  logic         take_readback;
  logic         source_valid;
  logic         source_fire;
  logic [125:0] source_data;
  logic         source_user;
  logic         source_last;

  // Register slice
  logic         main_valid;
  logic [125:0] main_data_inverted;
  logic         main_user_inverted;
  logic         main_last_inverted;
  logic         skid_valid;
  logic [125:0] skid_data;
  logic         skid_user;
  logic         skid_last;
  logic         pending;
  logic         load_if_ready;
  logic         load_if_stalled;
  logic         main_load;
  logic         main_valid_if_ready;
  logic         main_valid_if_stalled;
  logic         skid_valid_if_ready;
  logic         skid_valid_if_stalled;

  // Hold one readback beat
  assign rb_ready = ~readback_valid;

  always_ff @(posedge clk) begin
    if (rst)
      readback_valid <= 1'b0;
    else if (rb_valid && !readback_valid)
      readback_valid <= 1'b1;
    else if (take_readback && !skid_valid)
      readback_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rb_valid && !readback_valid) begin
      readback_addr <= rb_addr;
      readback_data <= rb_data;
    end
  end

  // Choose the source
  // A readback beat is taken only between voxel packets.
  assign take_readback = readback_valid & ~in_packet;
  assign source_valid = take_readback | vb_valid;
  assign source_fire = source_valid & ~skid_valid;
  assign vb_ready = ~skid_valid & ~take_readback;

  always_comb begin
    if (take_readback) begin
      source_data = {54'd0, readback_addr, readback_data};
      source_user = 1'b1;
      source_last = 1'b1;
    end else begin
      source_data = vb_data;
      source_user = 1'b0;
      source_last = vb_last;
    end
  end

  // Track voxel packets
  // Reset clears the flag, so a packet cut by reset simply ends.
  always_ff @(posedge clk) begin
    if (rst)
      in_packet <= 1'b0;
    else if (vb_valid && vb_ready)
      in_packet <= ~vb_last;
  end

  // Capture the source in the skid entry whenever it is empty
  // The capture does not wait for vx_tready, which only decides whether the
  // entry counts as valid.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= source_data;
      skid_user <= source_user;
      skid_last <= source_last;
    end
  end

  // Work out both outcomes of the slice from flip-flops
  // The pin vx_tready then only selects between them, through its buffer tree,
  // which keeps it inside the 420 ps that its 550 ps input delay leaves.
  assign pending = skid_valid | source_fire;
  assign load_if_ready = (~main_valid | ~port_block) & pending;
  assign load_if_stalled = ~main_valid & pending;
  assign main_valid_if_ready = pending | (main_valid & port_block);
  assign main_valid_if_stalled = pending | main_valid;
  assign skid_valid_if_ready = pending & main_valid & port_block;
  assign skid_valid_if_stalled = pending & main_valid;

  assign main_load = vx_tready ? load_if_ready : load_if_stalled;

  // Update the valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (vx_tready) begin
      main_valid <= main_valid_if_ready;
      skid_valid <= skid_valid_if_ready;
    end else begin
      main_valid <= main_valid_if_stalled;
      skid_valid <= skid_valid_if_stalled;
    end
  end

  // Load the port entry from the skid entry first
  // The port entry holds its beat inverted because the kit's flip-flop has only
  // an inverted output; the pins are then driven by the flip-flops alone.
  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid)
        main_data_inverted <= ~skid_data;
      else
        main_data_inverted <= ~source_data;
    end
  end

  // Reset the port's control bits so that vx_tlast and vx_tuser are known
  always_ff @(posedge clk) begin
    if (rst) begin
      main_user_inverted <= 1'b1;
      main_last_inverted <= 1'b1;
    end else if (main_load) begin
      if (skid_valid) begin
        main_user_inverted <= ~skid_user;
        main_last_inverted <= ~skid_last;
      end else begin
        main_user_inverted <= ~source_user;
        main_last_inverted <= ~source_last;
      end
    end
  end

  // Drive the port
  assign vx_tdata = {2'b00, ~main_data_inverted};
  assign vx_tuser = {1'b0, ~main_user_inverted};
  assign vx_tlast = ~main_last_inverted;
  assign vx_tvalid = main_valid & ~port_block;

endmodule
