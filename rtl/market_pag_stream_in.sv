// Point stream input unit

module market_pag_stream_in #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         test_enable,

  // point stream
  input  logic [127:0] pt_tdata,
  input  logic [15:0]  pt_tkeep,
  input  logic [1:0]   pt_tuser,
  input  logic         pt_tlast,
  input  logic         pt_tvalid,
  output logic         pt_tready,

  // headers to the interpolator
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [3:0]   hdr_age,
  output logic [15:0]  hdr_offset,
  input  logic         headers_pending,

  // pose table access
  output logic         host_rd_req,
  output logic [5:0]   host_rd_addr,
  input  logic         host_rd_grant,
  input  logic [63:0]  pose_rd_data,
  output logic         pose_wr_en,
  output logic [5:0]   pose_wr_addr,
  output logic [63:0]  pose_wr_data,

  // point queue to the lane
  output logic         pq_valid,
  input  logic         pq_ready,
  output logic         pq_point,
  output logic         pq_new_column,
  output logic         pq_close,
  output logic [55:0]  pq_record,
  input  logic         lane_idle,
  output logic [2:0]   cfg_shift,
  output logic [47:0]  cfg_origin,

  // readback to the stream out
  output logic         rb_valid,
  input  logic         rb_ready,
  output logic [7:0]   rb_addr,
  output logic [63:0]  rb_data
);

  localparam int BEAT_WIDTH = 124;
  localparam int ENTRY_WIDTH = 59;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_CAPTURE
  } read_state_t;

  logic [BEAT_WIDTH-1:0]  port_beat;
  logic                   buffer_ready;
  logic                   beat_valid;
  logic                   beat_taken;
  logic [BEAT_WIDTH-1:0]  beat;

  logic                   beat_live;
  logic [1:0]             beat_type;
  logic                   keep_first;
  logic                   keep_second;
  logic [55:0]            record_low;
  logic [55:0]            record_high;
  logic [63:0]            write_data;
  logic [7:0]             address;
  logic                   header_close;

  logic                   is_point;
  logic                   is_header;
  logic                   is_write;
  logic                   is_read;
  logic                   address_pose;
  logic                   address_edge;
  logic                   address_origin;
  logic                   address_status;
  logic                   address_unmapped;
  logic                   edge_legal;
  logic [2:0]             edge_shift;
  logic                   frame_write;

  logic                   seen_header;
  logic                   column_pending;
  logic                   header_marker;
  logic                   point_room;
  logic                   write_allowed;
  logic                   pending_seen;
  logic                   header_handed;
  logic                   lane_idle_seen;
  logic                   entry_left;
  logic                   take_point;
  logic                   take_header;
  logic                   take_write;
  logic                   take_read;
  logic                   start_pose_read;
  logic                   finish_pose_read;
  read_state_t            read_state;

  logic [1:0]             push_count;
  logic [ENTRY_WIDTH-1:0] push_first;
  logic [ENTRY_WIDTH-1:0] push_second;
  logic [ENTRY_WIDTH-1:0] point_first;
  logic [ENTRY_WIDTH-1:0] marker;
  logic                   room_one;
  logic                   room_two;
  logic                   queue_empty;
  logic [ENTRY_WIDTH-1:0] queue_entry;

  logic                   header_clk;
  logic                   origin_write;
  logic                   origin_clk;
  logic                   error_flag;
  logic                   error_set;
  logic                   error_clear;
  logic [6:0]             edge_cm;
  logic [63:0]            register_value;
  logic                   readback_load;
  logic                   readback_clk;

  // buffer the port
  assign port_beat = {pt_tuser, pt_tkeep[8], pt_tkeep[0], pt_tdata[127:64], pt_tdata[55:0]};
  assign pt_tready = buffer_ready && !port_block;

  market_pag_skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_skid_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (pt_tvalid && !port_block),
    .in_ready  (buffer_ready),
    .in_data   (port_beat),
    .out_valid (beat_valid),
    .out_ready (beat_taken),
    .out_data  (beat)
  );

  // split the beat
  assign beat_type = beat[123:122];
  assign keep_second = beat[121];
  assign keep_first = beat[120];
  assign write_data = beat[119:56];
  assign record_high = beat[111:56];
  assign record_low = beat[55:0];
  assign address = beat[7:0];
  assign header_close = beat[32];

  // Hold decoding while the ports are blocked, so that no pose-table write starts once a reset has begun.
  assign beat_live = beat_valid && !port_block;
  assign is_point = beat_live && beat_type == 2'd0;
  assign is_header = beat_live && beat_type == 2'd1;
  assign is_write = beat_live && beat_type == 2'd2;
  assign is_read = beat_live && beat_type == 2'd3;

  // decode the register address
  assign address_pose = address[7:6] == 2'b00;
  assign address_edge = address == 8'h40;
  assign address_origin = address == 8'h41;
  assign address_status = address == 8'h42;
  assign address_unmapped = address > 8'h42;

  always_comb begin
    edge_legal = 1'b1;
    edge_shift = 3'd4;
    case (write_data[6:0])
      7'd4:    edge_shift = 3'd2;
      7'd8:    edge_shift = 3'd3;
      7'd16:   edge_shift = 3'd4;
      7'd32:   edge_shift = 3'd5;
      7'd64:   edge_shift = 3'd6;
      default: edge_legal = 1'b0;
    endcase
  end

  assign frame_write = address_origin || (address_edge && edge_legal);

  // decide whether the beat can go
  assign header_marker = column_pending || header_close;
  assign point_room = keep_first && keep_second ? room_two : room_one;

  // Register the neighbours' status, so that no input from another unit reaches the beat decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_seen <= 1'b0;
      header_handed <= 1'b0;
      lane_idle_seen <= 1'b0;
      entry_left <= 1'b0;
    end else begin
      pending_seen <= headers_pending;
      header_handed <= hdr_valid && hdr_ready;
      lane_idle_seen <= lane_idle;
      entry_left <= pq_valid && pq_ready;
    end
  end

  // Pose-table writes wait for every earlier header to read its words, and edge or origin writes for the lane to drain.
  // The registered status is a cycle old, so a header or an entry handed over at the last edge also holds the write.
  always_comb begin
    if (address_pose)
      write_allowed = !pending_seen && !header_handed && !hdr_valid;
    else if (frame_write)
      write_allowed = queue_empty && !entry_left && lane_idle_seen;
    else
      write_allowed = 1'b1;
  end

  assign take_point = is_point && (!seen_header || point_room || !(keep_first || keep_second));
  assign take_header = is_header && !hdr_valid && (!header_marker || room_one);
  assign take_write = is_write && write_allowed;
  assign take_read = is_read && !address_pose && !rb_valid;
  assign start_pose_read = is_read && address_pose && !rb_valid && read_state == READ_IDLE;
  assign finish_pose_read = read_state == READ_CAPTURE;
  assign beat_taken = take_point || take_header || take_write || take_read || finish_pose_read;

  // track the open column
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_header <= 1'b0;
      column_pending <= 1'b0;
    end else if (take_header) begin
      seen_header <= 1'b1;
      column_pending <= 1'b1;
    end else if (take_point && seen_header && (keep_first || keep_second)) begin
      column_pending <= 1'b0;
    end else if (take_write && frame_write) begin
      column_pending <= 1'b0;
    end
  end

  // Close a tile with a marker at once rather than on the next point, so that a flush closes without more input.
  always_comb begin
    push_count = 2'd0;
    if (take_point && seen_header)
      push_count = {keep_first && keep_second, keep_first ^ keep_second};
    else if (take_header && header_marker)
      push_count = 2'd1;
    else if (take_write && frame_write)
      push_count = 2'd1;
  end

  // Form the entries from the beat alone, so that the go decision drives only the slot gates.
  assign point_first = {1'b1, column_pending, 1'b0, keep_first ? record_low : record_high};
  assign marker = {1'b0, column_pending, beat_type == 2'd1 ? header_close : 1'b1, 56'd0};
  assign push_first = beat_type == 2'd0 ? point_first : marker;
  assign push_second = {1'b1, 1'b0, 1'b0, record_high};

  market_pag_point_queue #(
    .DEPTH (32),
    .WIDTH (ENTRY_WIDTH)
  ) u_point_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push_count  (push_count),
    .push_first  (push_first),
    .push_second (push_second),
    .room_one    (room_one),
    .room_two    (room_two),
    .empty       (queue_empty),
    .out_valid   (pq_valid),
    .out_ready   (pq_ready),
    .out_entry   (queue_entry)
  );

  assign pq_point = queue_entry[58];
  assign pq_new_column = queue_entry[57];
  assign pq_close = queue_entry[56];
  assign pq_record = queue_entry[55:0];

  // hand the header over
  always_ff @(posedge clk) begin
    if (rst)
      hdr_valid <= 1'b0;
    else if (take_header)
      hdr_valid <= 1'b1;
    else if (hdr_ready)
      hdr_valid <= 1'b0;
  end

  market_pag_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_age <= beat[3:0];
    hdr_offset <= beat[31:16];
  end

  // write the pose table
  assign pose_wr_en = take_write && address_pose;
  assign pose_wr_addr = address[5:0];
  assign pose_wr_data = write_data;

  // update the voxel shift
  always_ff @(posedge clk) begin
    if (rst)
      cfg_shift <= 3'd4;
    else if (take_write && address_edge && edge_legal)
      cfg_shift <= edge_shift;
  end

  // The gate opens during reset so that the origin takes its reset value.
  assign origin_write = take_write && address_origin;

  market_pag_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (origin_write || rst),
    .test_enable (test_enable),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    if (rst)
      cfg_origin <= '0;
    else
      cfg_origin <= write_data[47:0];
  end

  // keep the error flag
  assign error_set = (take_write && (address_unmapped || (address_edge && !edge_legal))) || (take_read && address_unmapped);
  assign error_clear = take_write && address_status && write_data[0];

  always_ff @(posedge clk) begin
    if (rst)
      error_flag <= 1'b0;
    else if (error_set)
      error_flag <= 1'b1;
    else if (error_clear)
      error_flag <= 1'b0;
  end

  // read a pose-table word through the interpolator's port
  always_ff @(posedge clk) begin
    if (rst)
      read_state <= READ_IDLE;
    else begin
      case (read_state)
        READ_IDLE:
          if (start_pose_read)
            read_state <= READ_REQUEST;
        READ_REQUEST:
          if (host_rd_grant)
            read_state <= READ_CAPTURE;
        default:
          read_state <= READ_IDLE;
      endcase
    end
  end

  assign host_rd_req = read_state == READ_REQUEST;
  assign host_rd_addr = address[5:0];

  // select the register value
  assign edge_cm = 7'd1 << cfg_shift;

  always_comb begin
    register_value = '0;
    if (address_edge)
      register_value[6:0] = edge_cm;
    else if (address_origin)
      register_value[47:0] = cfg_origin;
    else if (address_status) begin
      register_value[15:8] = 8'(W);
      register_value[0] = error_flag;
    end
  end

  // load the response buffer
  assign readback_load = take_read || finish_pose_read;

  always_ff @(posedge clk) begin
    if (rst)
      rb_valid <= 1'b0;
    else if (readback_load)
      rb_valid <= 1'b1;
    else if (rb_ready)
      rb_valid <= 1'b0;
  end

  market_pag_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_load),
    .test_enable (test_enable),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    rb_addr <= address;
    if (finish_pose_read)
      rb_data <= pose_rd_data;
    else
      rb_data <= register_value;
  end

endmodule
