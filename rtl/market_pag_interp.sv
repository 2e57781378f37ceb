// Pose interpolator

module market_pag_interp (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // headers from the stream-in
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [3:0]   hdr_age,
  input  logic [15:0]  hdr_offset,
  output logic         headers_pending,

  // host reads of the pose table
  input  logic         host_rd_req,
  input  logic [5:0]   host_rd_addr,
  output logic         host_rd_grant,

  // pose table read port
  output logic         pose_rd_en,
  output logic [5:0]   pose_rd_addr,
  input  logic [63:0]  pose_rd_data,

  // pose to the lane
  output logic         pose_valid,
  input  logic         pose_ready,
  output logic [143:0] pose_rot,
  output logic [47:0]  pose_trans,
  output logic [3:0]   pose_age
);

  // Schedule
  //
  // A pose occupies 22 cycles from its first table read, and a new pose may start 16 cycles
  // after the previous one, so the two overlap. phase[j] is set in the j-th cycle after the
  // start edge. Multiplier 0 stays free in the last three issue cycles of a pose, where the
  // next pose issues alpha, so a start 16 or more cycles after the previous one never
  // collides.
  //
  //   issue  multiplier 0     multiplier 1
  //   1      alpha
  //   4      qi w             qi x
  //   5      qi y             qi z
  //   6      ti x             ti y
  //   7      square w         square x
  //   8      square y         square z
  //   9      ti z
  //   11     qn w             qn x
  //   12     qn y             qn z
  //   14     P(w,x)           P(x,x)
  //   15     P(y,y)           P(z,z)
  //   16     P(x,y)           P(w,z)
  //   17                      P(x,z)
  //   18                      P(w,y)
  //   19                      P(y,z)
  //
  // Table words 1, 0, 2 and 3 are read at edges 0 to 3. Operands, base and shift are
  // captured at the issue edge k and the result is written at edge k+2.

  localparam int LAST_PHASE = 21;

  logic [LAST_PHASE:0] phase;
  logic                start;
  logic                front_busy;
  logic                tail_busy;
  logic [1:0]          poses_held;

  // header register
  logic        header_valid;
  logic [3:0]  header_age;
  logic [15:0] header_offset;
  logic        header_clk;
  logic        header_take;

  // table words
  logic [47:0] start_trans;
  logic [63:0] start_quat;
  logic [63:0] end_quat;
  logic [47:0] end_trans;
  logic [3:0]  start_age;

  // intermediate values
  logic [14:0] alpha;
  logic [15:0] quat_w;
  logic [15:0] quat_x;
  logic [15:0] quat_y;
  logic [15:0] quat_z;
  logic [15:0] trans_x;
  logic [15:0] trans_y;
  logic [15:0] trans_z;
  logic [16:0] square_w;
  logic [16:0] square_x;
  logic [16:0] square_y;
  logic [16:0] square_z;
  logic [18:0] factor;
  logic [15:0] unit_w;
  logic [15:0] unit_x;
  logic [15:0] unit_y;
  logic [15:0] unit_z;
  logic [3:0]  finished_age;

  // products of the unit quaternion
  logic [17:0] p_wx;
  logic [17:0] p_xx;
  logic [17:0] p_yy;
  logic [17:0] p_zz;
  logic [17:0] p_xy;
  logic [17:0] p_wz;
  logic [17:0] p_xz;
  logic [17:0] p_wy;
  logic [17:0] p_yz;

  // multiplier ports
  logic [16:0] even_a;
  logic [18:0] even_b;
  logic [18:0] even_base;
  logic [1:0]  even_shift;
  logic [22:0] even_result;
  logic [16:0] odd_a;
  logic [18:0] odd_b;
  logic [18:0] odd_base;
  logic [1:0]  odd_shift;
  logic [22:0] odd_result;

  // output pose
  logic        finished_valid;
  logic        ready_to_load;
  logic        output_load;
  logic        output_clk;
  logic [143:0] rotation;

  // gated clocks of the pose state
  logic start_clk;
  logic quat_start_clk;
  logic quat_end_clk;
  logic trans_end_clk;
  logic quat_wx_clk;
  logic quat_yz_clk;
  logic trans_xy_clk;
  logic trans_z_clk;
  logic square_wx_clk;
  logic square_yz_clk;
  logic unit_wx_clk;
  logic unit_yz_clk;
  logic product_0_clk;
  logic product_1_clk;
  logic product_2_clk;
  logic product_3_clk;
  logic product_4_clk;
  logic product_5_clk;

  function automatic logic [15:0] saturate16(input logic [22:0] value);
    if (!value[22] && value[21:15] != 7'b0)
      return 16'h7FFF;
    else if (value[22] && value[21:15] != 7'h7F)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic [16:0] difference(input logic [15:0] minuend, input logic [15:0] subtrahend);
    return {minuend[15], minuend} - {subtrahend[15], subtrahend};
  endfunction

  function automatic logic [18:0] widen(input logic [15:0] value);
    return {{3{value[15]}}, value};
  endfunction

  function automatic logic [15:0] rotation_entry(input logic [17:0] first, input logic [17:0] second,
                                                 input logic subtract, input logic diagonal);
    logic [19:0] sum;
    logic [22:0] entry;
    sum = subtract ? {{2{first[17]}}, first} - {{2{second[17]}}, second}
                   : {{2{first[17]}}, first} + {{2{second[17]}}, second};
    if (diagonal)
      entry = 23'd16384 - {{2{sum[19]}}, sum, 1'b0};
    else
      entry = {{2{sum[19]}}, sum, 1'b0};
    return saturate16(entry);
  endfunction

  // accept headers
  assign hdr_ready       = !header_valid;
  assign headers_pending = header_valid;
  assign header_take     = hdr_valid && hdr_ready;

  always_ff @(posedge clk) begin
    if (rst)
      header_valid <= 1'b0;
    else if (header_take)
      header_valid <= 1'b1;
    else if (phase[2])
      header_valid <= 1'b0;
  end

  market_pag_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_age    <= hdr_age;
    header_offset <= hdr_offset;
  end

  // decide the start of a pose
  // At most two poses are held: the output register, a finished pose waiting for it, and
  // poses under way all count.
  assign front_busy = |phase[14:0];
  assign tail_busy  = |phase[LAST_PHASE:15];
  assign poses_held = 2'(pose_valid) + 2'(finished_valid) + 2'(tail_busy);
  assign start      = header_valid && !front_busy && poses_held <= 2'd1;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else
      phase <= {phase[LAST_PHASE-1:0], start};
  end

  // share the read port
  // The interpolator reads in four consecutive cycles per pose and the host takes any other.
  always_comb begin
    host_rd_grant = 1'b0;
    pose_rd_en    = 1'b1;
    if (start)
      pose_rd_addr = {header_age, 2'd1};
    else if (phase[0])
      pose_rd_addr = {header_age, 2'd0};
    else if (phase[1])
      pose_rd_addr = {header_age, 2'd2};
    else if (phase[2])
      pose_rd_addr = {header_age, 2'd3};
    else begin
      pose_rd_addr  = host_rd_addr;
      pose_rd_en    = host_rd_req;
      host_rd_grant = host_rd_req;
    end
  end

  // capture table words
  market_pag_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (phase[0]),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_trans <= pose_rd_data[47:0];
    start_age   <= header_age;
  end

  market_pag_clock_gate u_quat_start_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (test_enable),
    .gated_clk   (quat_start_clk)
  );

  always_ff @(posedge quat_start_clk) begin
    start_quat <= pose_rd_data;
  end

  market_pag_clock_gate u_quat_end_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (test_enable),
    .gated_clk   (quat_end_clk)
  );

  always_ff @(posedge quat_end_clk) begin
    end_quat <= pose_rd_data;
    alpha    <= (even_result > 23'd16384) ? 15'd16384 : even_result[14:0];
  end

  market_pag_clock_gate u_trans_end_gate (
    .clk         (clk),
    .enable      (phase[3]),
    .test_enable (test_enable),
    .gated_clk   (trans_end_clk)
  );

  always_ff @(posedge trans_end_clk) begin
    end_trans <= pose_rd_data[47:0];
  end

  // select operands of multiplier 0
  always_comb begin
    even_a = '0;
    even_b = '0;
    if (phase[0]) begin
      even_a = {1'b0, header_offset};
      even_b = {3'b0, pose_rd_data[63:48]};
    end
    if (phase[3]) begin
      even_a = difference(end_quat[15:0], start_quat[15:0]);
      even_b = {4'b0, alpha};
    end
    if (phase[4]) begin
      even_a = difference(end_quat[47:32], start_quat[47:32]);
      even_b = {4'b0, alpha};
    end
    if (phase[5]) begin
      even_a = difference(end_trans[15:0], start_trans[15:0]);
      even_b = {4'b0, alpha};
    end
    if (phase[6]) begin
      even_a = {quat_w[15], quat_w};
      even_b = widen(quat_w);
    end
    if (phase[7]) begin
      even_a = {quat_y[15], quat_y};
      even_b = widen(quat_y);
    end
    if (phase[8]) begin
      even_a = difference(end_trans[47:32], start_trans[47:32]);
      even_b = {4'b0, alpha};
    end
    if (phase[10]) begin
      even_a = {quat_w[15], quat_w};
      even_b = factor;
    end
    if (phase[11]) begin
      even_a = {quat_y[15], quat_y};
      even_b = factor;
    end
    if (phase[13]) begin
      even_a = {unit_w[15], unit_w};
      even_b = widen(unit_x);
    end
    if (phase[14]) begin
      even_a = {unit_y[15], unit_y};
      even_b = widen(unit_y);
    end
    if (phase[15]) begin
      even_a = {unit_x[15], unit_x};
      even_b = widen(unit_y);
    end
  end

  // select operands of multiplier 1
  always_comb begin
    odd_a = '0;
    odd_b = '0;
    if (phase[3]) begin
      odd_a = difference(end_quat[31:16], start_quat[31:16]);
      odd_b = {4'b0, alpha};
    end
    if (phase[4]) begin
      odd_a = difference(end_quat[63:48], start_quat[63:48]);
      odd_b = {4'b0, alpha};
    end
    if (phase[5]) begin
      odd_a = difference(end_trans[31:16], start_trans[31:16]);
      odd_b = {4'b0, alpha};
    end
    if (phase[6]) begin
      odd_a = {quat_x[15], quat_x};
      odd_b = widen(quat_x);
    end
    if (phase[7]) begin
      odd_a = {quat_z[15], quat_z};
      odd_b = widen(quat_z);
    end
    if (phase[10]) begin
      odd_a = {quat_x[15], quat_x};
      odd_b = factor;
    end
    if (phase[11]) begin
      odd_a = {quat_z[15], quat_z};
      odd_b = factor;
    end
    if (phase[13]) begin
      odd_a = {unit_x[15], unit_x};
      odd_b = widen(unit_x);
    end
    if (phase[14]) begin
      odd_a = {unit_z[15], unit_z};
      odd_b = widen(unit_z);
    end
    if (phase[15]) begin
      odd_a = {unit_w[15], unit_w};
      odd_b = widen(unit_z);
    end
    if (phase[16]) begin
      odd_a = {unit_x[15], unit_x};
      odd_b = widen(unit_z);
    end
    if (phase[17]) begin
      odd_a = {unit_w[15], unit_w};
      odd_b = widen(unit_y);
    end
    if (phase[18]) begin
      odd_a = {unit_y[15], unit_y};
      odd_b = widen(unit_z);
    end
  end

  // form the norm factor
  // The factor (3 - |q|^2)/2 is 49152 less the four rounded squares, in units of 2^-15.
  assign factor = 19'd49152 - ({2'b0, square_w} + {2'b0, square_x} + {2'b0, square_y} + {2'b0, square_z});

  // select bases and shifts at issue
  always_comb begin
    even_base  = '0;
    even_shift = 2'd0;
    if (phase[0])
      even_shift = 2'd2;
    if (phase[3])
      even_base = widen(start_quat[15:0]);
    if (phase[4])
      even_base = widen(start_quat[47:32]);
    if (phase[5])
      even_base = widen(start_trans[15:0]);
    if (phase[8])
      even_base = widen(start_trans[47:32]);
    if (phase[10] || phase[11])
      even_shift = 2'd1;
  end

  always_comb begin
    odd_base  = '0;
    odd_shift = 2'd0;
    if (phase[3])
      odd_base = widen(start_quat[31:16]);
    if (phase[4])
      odd_base = widen(start_quat[63:48]);
    if (phase[5])
      odd_base = widen(start_trans[31:16]);
    if (phase[10] || phase[11])
      odd_shift = 2'd1;
  end

  market_pag_pose_multiplier u_multiplier_even (
    .clk       (clk),
    .operand_a (even_a),
    .operand_b (even_b),
    .base      (even_base),
    .shift     (even_shift),
    .result    (even_result)
  );

  market_pag_pose_multiplier u_multiplier_odd (
    .clk       (clk),
    .operand_a (odd_a),
    .operand_b (odd_b),
    .base      (odd_base),
    .shift     (odd_shift),
    .result    (odd_result)
  );

  // write interpolated quaternion
  market_pag_clock_gate u_quat_wx_gate (
    .clk         (clk),
    .enable      (phase[5]),
    .test_enable (test_enable),
    .gated_clk   (quat_wx_clk)
  );

  always_ff @(posedge quat_wx_clk) begin
    quat_w <= saturate16(even_result);
    quat_x <= saturate16(odd_result);
  end

  market_pag_clock_gate u_quat_yz_gate (
    .clk         (clk),
    .enable      (phase[6]),
    .test_enable (test_enable),
    .gated_clk   (quat_yz_clk)
  );

  always_ff @(posedge quat_yz_clk) begin
    quat_y <= saturate16(even_result);
    quat_z <= saturate16(odd_result);
  end

  // write interpolated translation
  market_pag_clock_gate u_trans_xy_gate (
    .clk         (clk),
    .enable      (phase[7]),
    .test_enable (test_enable),
    .gated_clk   (trans_xy_clk)
  );

  always_ff @(posedge trans_xy_clk) begin
    trans_x <= saturate16(even_result);
    trans_y <= saturate16(odd_result);
  end

  market_pag_clock_gate u_trans_z_gate (
    .clk         (clk),
    .enable      (phase[10]),
    .test_enable (test_enable),
    .gated_clk   (trans_z_clk)
  );

  always_ff @(posedge trans_z_clk) begin
    trans_z      <= saturate16(even_result);
    finished_age <= start_age;
  end

  // write rounded squares
  market_pag_clock_gate u_square_wx_gate (
    .clk         (clk),
    .enable      (phase[8]),
    .test_enable (test_enable),
    .gated_clk   (square_wx_clk)
  );

  always_ff @(posedge square_wx_clk) begin
    square_w <= even_result[16:0];
    square_x <= odd_result[16:0];
  end

  market_pag_clock_gate u_square_yz_gate (
    .clk         (clk),
    .enable      (phase[9]),
    .test_enable (test_enable),
    .gated_clk   (square_yz_clk)
  );

  always_ff @(posedge square_yz_clk) begin
    square_y <= even_result[16:0];
    square_z <= odd_result[16:0];
  end

  // write normalized quaternion
  market_pag_clock_gate u_unit_wx_gate (
    .clk         (clk),
    .enable      (phase[12]),
    .test_enable (test_enable),
    .gated_clk   (unit_wx_clk)
  );

  always_ff @(posedge unit_wx_clk) begin
    unit_w <= saturate16(even_result);
    unit_x <= saturate16(odd_result);
  end

  market_pag_clock_gate u_unit_yz_gate (
    .clk         (clk),
    .enable      (phase[13]),
    .test_enable (test_enable),
    .gated_clk   (unit_yz_clk)
  );

  always_ff @(posedge unit_yz_clk) begin
    unit_y <= saturate16(even_result);
    unit_z <= saturate16(odd_result);
  end

  // write rotation products
  market_pag_clock_gate u_product_0_gate (
    .clk         (clk),
    .enable      (phase[15]),
    .test_enable (test_enable),
    .gated_clk   (product_0_clk)
  );

  always_ff @(posedge product_0_clk) begin
    p_wx <= even_result[17:0];
    p_xx <= odd_result[17:0];
  end

  market_pag_clock_gate u_product_1_gate (
    .clk         (clk),
    .enable      (phase[16]),
    .test_enable (test_enable),
    .gated_clk   (product_1_clk)
  );

  always_ff @(posedge product_1_clk) begin
    p_yy <= even_result[17:0];
    p_zz <= odd_result[17:0];
  end

  market_pag_clock_gate u_product_2_gate (
    .clk         (clk),
    .enable      (phase[17]),
    .test_enable (test_enable),
    .gated_clk   (product_2_clk)
  );

  always_ff @(posedge product_2_clk) begin
    p_xy <= even_result[17:0];
    p_wz <= odd_result[17:0];
  end

  market_pag_clock_gate u_product_3_gate (
    .clk         (clk),
    .enable      (phase[18]),
    .test_enable (test_enable),
    .gated_clk   (product_3_clk)
  );

  always_ff @(posedge product_3_clk) begin
    p_xz <= odd_result[17:0];
  end

  market_pag_clock_gate u_product_4_gate (
    .clk         (clk),
    .enable      (phase[19]),
    .test_enable (test_enable),
    .gated_clk   (product_4_clk)
  );

  always_ff @(posedge product_4_clk) begin
    p_wy <= odd_result[17:0];
  end

  market_pag_clock_gate u_product_5_gate (
    .clk         (clk),
    .enable      (phase[20]),
    .test_enable (test_enable),
    .gated_clk   (product_5_clk)
  );

  always_ff @(posedge product_5_clk) begin
    p_yz <= odd_result[17:0];
  end

  // build the rotation matrix
  assign rotation[15:0]    = rotation_entry(p_yy, p_zz, 1'b0, 1'b1);
  assign rotation[31:16]   = rotation_entry(p_xy, p_wz, 1'b1, 1'b0);
  assign rotation[47:32]   = rotation_entry(p_xz, p_wy, 1'b0, 1'b0);
  assign rotation[63:48]   = rotation_entry(p_xy, p_wz, 1'b0, 1'b0);
  assign rotation[79:64]   = rotation_entry(p_xx, p_zz, 1'b0, 1'b1);
  assign rotation[95:80]   = rotation_entry(p_yz, p_wx, 1'b1, 1'b0);
  assign rotation[111:96]  = rotation_entry(p_xz, p_wy, 1'b1, 1'b0);
  assign rotation[127:112] = rotation_entry(p_yz, p_wx, 1'b0, 1'b0);
  assign rotation[143:128] = rotation_entry(p_xx, p_yy, 1'b0, 1'b1);

  // hand the pose to the lane
  // A finished pose whose output register is still occupied waits in the product registers,
  // and no new pose starts until it has moved.
  assign ready_to_load = phase[LAST_PHASE] || finished_valid;
  assign output_load   = ready_to_load && (!pose_valid || pose_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      finished_valid <= 1'b0;
      pose_valid     <= 1'b0;
    end
    else begin
      finished_valid <= ready_to_load && !output_load;
      if (output_load)
        pose_valid <= 1'b1;
      else if (pose_ready)
        pose_valid <= 1'b0;
    end
  end

  market_pag_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pose_rot   <= rotation;
    pose_trans <= {trans_z, trans_y, trans_x};
    pose_age   <= finished_age;
  end

endmodule
