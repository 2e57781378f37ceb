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
  // A pose occupies 23 cycles from its first table read, and the next may start 16 cycles
  // after it, so two poses overlap. phase[j] is set in the j-th cycle after the start edge.
  // Operands are selected in cycle j and the multiplier result is registered three edges
  // later, in cycle j+3, where it is written to its register and may also be an operand.
  //
  //   cycle  multiplier 0     multiplier 1
  //   0      alpha
  //   3      qi w             qi x
  //   4      qi y             qi z
  //   5      ti x             ti y
  //   6      square w         square x
  //   7      square y         square z
  //   8      ti z
  //   11     qn x             qn y
  //   12     qn w             qn z
  //   14     P(x,x)           P(y,y)
  //   15     P(x,y)           P(w,z)
  //   16                      P(z,z)
  //   17     P(x,z)           P(w,y)
  //   18     P(y,z)           P(w,x)
  //
  // Table words 1, 0, 2 and 3 are read in the start cycle and cycles 0 to 2. Each multiplier
  // is used in cycles that differ modulo 16, so a start 16 cycles after the previous one
  // never collides; starts 17 and 18 cycles after it would, and wait.

  localparam int LAST_PHASE = 22;

  localparam logic [LAST_PHASE:0] START_BLOCKED = ((1 << 15) - 1) | (1 << 16) | (1 << 17);

  logic [LAST_PHASE:0] phase;
  logic                start;
  logic                tail_busy;
  logic [1:0]          poses_held;

  // header register
  logic        header_valid;
  logic [3:0]  header_age;
  logic [15:0] header_offset;
  logic        header_clk;
  logic        header_take;

  // table words and their differences
  logic [47:0] start_trans;
  logic [63:0] start_quat;
  logic [67:0] quat_delta;
  logic [50:0] trans_delta;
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
  logic [19:0] factor_partial;
  logic [18:0] factor;
  logic [15:0] unit_w;
  logic [15:0] unit_x;
  logic [15:0] unit_y;
  logic [15:0] unit_z;
  logic [3:0]  finished_age;

  // diagonal products and rotation entries
  logic [17:0]  minus_xx;
  logic [17:0]  minus_yy;
  logic [18:0]  rotation_00;
  logic [18:0]  rotation_01;
  logic [18:0]  rotation_02;
  logic [18:0]  rotation_10;
  logic [18:0]  rotation_11;
  logic [18:0]  rotation_12;
  logic [18:0]  rotation_20;
  logic [18:0]  rotation_21;
  logic [18:0]  rotation_22;
  logic [143:0] rotation;

  // multiplier ports
  logic [16:0] even_a;
  logic [18:0] even_b;
  logic [18:0] even_base;
  logic [1:0]  even_shift;
  logic        even_negate;
  logic [22:0] even_result;
  logic [16:0] odd_a;
  logic [18:0] odd_b;
  logic [18:0] odd_base;
  logic [1:0]  odd_shift;
  logic        odd_negate;
  logic [22:0] odd_result;
  logic [17:0] even_product;
  logic [17:0] odd_product;

  // adders
  localparam int ADDERS = 9;

  logic [19:0] adder_first [ADDERS];
  logic [19:0] adder_second [ADDERS];
  logic [19:0] adder_third [ADDERS];
  logic        adder_carry [ADDERS];
  logic [19:0] adder_sum [ADDERS];
  logic        invert_odd;

  // output pose
  logic        finished_valid;
  logic        ready_to_load;
  logic        output_load;
  logic        output_clk;

  // gated clocks of the pose state
  logic start_clk;
  logic quat_start_clk;
  logic quat_delta_clk;
  logic trans_delta_clk;
  logic alpha_clk;
  logic quat_wx_clk;
  logic quat_yz_clk;
  logic square_clk;
  logic factor_clk;
  logic trans_xy_clk;
  logic trans_z_clk;
  logic unit_xy_clk;
  logic unit_wz_clk;
  logic entry_0_clk;
  logic entry_1_clk;
  logic entry_2_clk;
  logic entry_3_clk;
  logic entry_4_clk;

  function automatic logic [15:0] saturate16(input logic [22:0] value);
    if (!value[22] && value[21:15] != 7'b0)
      return 16'h7FFF;
    else if (value[22] && value[21:15] != 7'h7F)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic [14:0] clamp_alpha(input logic [22:0] value);
    return (value > 23'd16384) ? 15'd16384 : value[14:0];
  endfunction

  function automatic logic [16:0] narrow(input logic [15:0] value);
    return {value[15], value};
  endfunction

  function automatic logic [18:0] widen(input logic [15:0] value);
    return {{3{value[15]}}, value};
  endfunction

  function automatic logic [19:0] extend(input logic [17:0] value);
    return {{2{value[17]}}, value};
  endfunction

  // Each rotation entry is sat16(2 * value), with the diagonal value 8192 - (a + b).
  function automatic logic [15:0] entry(input logic [18:0] value);
    if (!value[18] && value[17:14] != 4'b0)
      return 16'h7FFF;
    else if (value[18] && value[17:14] != 4'hF)
      return 16'h8000;
    else
      return {value[14:0], 1'b0};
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
  assign tail_busy  = |phase[LAST_PHASE:15];
  assign poses_held = 2'(pose_valid) + 2'(finished_valid) + 2'(tail_busy);
  assign start      = header_valid && !(|(phase & START_BLOCKED)) && poses_held <= 2'd1;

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

  // subtract the start quaternion as the end quaternion is read
  market_pag_clock_gate u_quat_delta_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (test_enable),
    .gated_clk   (quat_delta_clk)
  );

  always_ff @(posedge quat_delta_clk) begin
    for (int k = 0; k < 4; k++)
      quat_delta[17*k +: 17] <= adder_sum[k][16:0];
  end

  // subtract the start translation a cycle after the end translation is read
  // The register takes the end translation first, so that the subtraction starts from a
  // register rather than from the table.
  market_pag_clock_gate u_trans_delta_gate (
    .clk         (clk),
    .enable      (phase[3] || phase[4]),
    .test_enable (test_enable),
    .gated_clk   (trans_delta_clk)
  );

  always_ff @(posedge trans_delta_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (phase[3])
        trans_delta[17*k +: 17] <= narrow(pose_rd_data[16*k +: 16]);
      else
        trans_delta[17*k +: 17] <= adder_sum[k+4][16:0];
    end
  end

  // clamp alpha
  market_pag_clock_gate u_alpha_gate (
    .clk         (clk),
    .enable      (phase[3]),
    .test_enable (test_enable),
    .gated_clk   (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha <= clamp_alpha(even_result);
  end

  // select operands of multiplier 0
  // Only one of the cycles below is set for each multiplier at a time, so the operands are
  // an OR of the selected terms. A value in its first cycle comes from the result registers,
  // as its own register is written at the end of that cycle.
  always_comb begin
    even_a     = '0;
    even_b     = '0;
    even_base  = '0;
    even_shift = 2'd0;
    if (phase[0]) begin
      even_a     |= {1'b0, header_offset};
      even_b     |= {3'b0, pose_rd_data[63:48]};
      even_shift |= 2'd2;
    end
    if (phase[3]) begin
      even_a    |= quat_delta[16:0];
      even_b    |= {4'b0, clamp_alpha(even_result)};
      even_base |= widen(start_quat[15:0]);
    end
    if (phase[4]) begin
      even_a    |= quat_delta[50:34];
      even_b    |= {4'b0, alpha};
      even_base |= widen(start_quat[47:32]);
    end
    if (phase[5]) begin
      even_a    |= trans_delta[16:0];
      even_b    |= {4'b0, alpha};
      even_base |= widen(start_trans[15:0]);
    end
    if (phase[6] || phase[7] || phase[14]) begin
      even_a |= narrow(saturate16(even_result));
      even_b |= widen(saturate16(even_result));
    end
    if (phase[8]) begin
      even_a    |= trans_delta[50:34];
      even_b    |= {4'b0, alpha};
      even_base |= widen(start_trans[47:32]);
    end
    if (phase[11]) begin
      even_a     |= narrow(quat_x);
      even_b     |= factor;
      even_shift |= 2'd1;
    end
    if (phase[12]) begin
      even_a     |= narrow(quat_w);
      even_b     |= factor;
      even_shift |= 2'd1;
    end
    if (phase[15]) begin
      even_a |= narrow(unit_x);
      even_b |= widen(unit_y);
    end
    if (phase[17]) begin
      even_a |= narrow(unit_x);
      even_b |= widen(unit_z);
    end
    if (phase[18]) begin
      even_a |= narrow(unit_y);
      even_b |= widen(unit_z);
    end
  end

  // select operands of multiplier 1
  always_comb begin
    odd_a     = '0;
    odd_b     = '0;
    odd_base  = '0;
    odd_shift = 2'd0;
    if (phase[3]) begin
      odd_a    |= quat_delta[33:17];
      odd_b    |= {4'b0, clamp_alpha(even_result)};
      odd_base |= widen(start_quat[31:16]);
    end
    if (phase[4]) begin
      odd_a    |= quat_delta[67:51];
      odd_b    |= {4'b0, alpha};
      odd_base |= widen(start_quat[63:48]);
    end
    if (phase[5]) begin
      odd_a    |= trans_delta[33:17];
      odd_b    |= {4'b0, alpha};
      odd_base |= widen(start_trans[31:16]);
    end
    if (phase[6] || phase[7] || phase[14]) begin
      odd_a |= narrow(saturate16(odd_result));
      odd_b |= widen(saturate16(odd_result));
    end
    if (phase[11]) begin
      odd_a     |= narrow(quat_y);
      odd_b     |= factor;
      odd_shift |= 2'd1;
    end
    if (phase[12]) begin
      odd_a     |= narrow(quat_z);
      odd_b     |= factor;
      odd_shift |= 2'd1;
    end
    if (phase[15]) begin
      odd_a |= narrow(saturate16(even_result));
      odd_b |= widen(saturate16(odd_result));
    end
    if (phase[16]) begin
      odd_a |= narrow(unit_z);
      odd_b |= widen(unit_z);
    end
    if (phase[17]) begin
      odd_a |= narrow(unit_w);
      odd_b |= widen(unit_y);
    end
    if (phase[18]) begin
      odd_a |= narrow(unit_w);
      odd_b |= widen(unit_x);
    end
  end

  // negate the products that are only ever subtracted
  assign even_negate = phase[6] || phase[7] || phase[14];
  assign odd_negate  = phase[6] || phase[7] || phase[14] || phase[15] || phase[16] || phase[17] || phase[18];

  market_pag_pose_multiplier u_multiplier_even (
    .clk       (clk),
    .operand_a (even_a),
    .operand_b (even_b),
    .base      (even_base),
    .shift     (even_shift),
    .negate    (even_negate),
    .result    (even_result)
  );

  market_pag_pose_multiplier u_multiplier_odd (
    .clk       (clk),
    .operand_a (odd_a),
    .operand_b (odd_b),
    .base      (odd_base),
    .shift     (odd_shift),
    .negate    (odd_negate),
    .result    (odd_result)
  );

  assign even_product = even_result[17:0];
  assign odd_product  = odd_result[17:0];

  // select adder operands
  // Adders 0 to 6 subtract the start pose from the end pose. Adders 7 and 8 form the norm
  // factor and the rotation entries from the multiplier results, where the squares and the
  // products P(x,x), P(y,y), P(z,z), P(w,z), P(w,y) and P(w,x) arrive negated, so that only
  // adder 8 subtracts, as a + ~b + 1.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      adder_third[k] = '0;
      adder_carry[k] = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      adder_first[k]  = {{4{pose_rd_data[16*k+15]}}, pose_rd_data[16*k +: 16]};
      adder_second[k] = ~{{4{start_quat[16*k+15]}}, start_quat[16*k +: 16]};
    end
    for (int k = 0; k < 3; k++) begin
      adder_first[k+4]  = {{3{trans_delta[17*k+16]}}, trans_delta[17*k +: 17]};
      adder_second[k+4] = ~{{4{start_trans[16*k+15]}}, start_trans[16*k +: 16]};
    end

    adder_first[7] = ({20{phase[9]}} & 20'd49152)
                   | ({20{phase[10]}} & factor_partial)
                   | ({20{phase[17] || phase[19]}} & 20'd8192);
    adder_second[7] = phase[19] ? extend(minus_yy) : extend(even_product);
    adder_third[7]  = extend(odd_product);
    adder_carry[7]  = 1'b0;

    adder_first[8]  = {20{phase[19]}} & 20'd8192;
    adder_second[8] = phase[19] ? extend(minus_xx) : extend(even_product);
    adder_third[8]  = extend(odd_product) ^ {20{invert_odd}};
    adder_carry[8]  = invert_odd;
  end

  // decode the subtraction a cycle ahead
  always_ff @(posedge clk) begin
    invert_odd <= phase[17] || phase[19] || phase[20];
  end

  // add three operands and a carry
  // Each level of the prefix adder is kept, or synthesis folds it into a ripple chain that
  // misses the clock after placement.
  for (genvar k = 0; k < ADDERS; k++) begin : adder
    localparam int WIDTH = (k < 7) ? 17 : 19;

    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;
    (* keep *) logic [WIDTH-1:0] carry_generate [6];
    logic [WIDTH-1:0] carry_propagate [6];

    always_comb begin
      partial_sum   = adder_first[k][WIDTH-1:0] ^ adder_second[k][WIDTH-1:0] ^ adder_third[k][WIDTH-1:0];
      partial_carry = {((adder_first[k][WIDTH-2:0] & adder_second[k][WIDTH-2:0])
                        | (adder_first[k][WIDTH-2:0] & adder_third[k][WIDTH-2:0])
                        | (adder_second[k][WIDTH-2:0] & adder_third[k][WIDTH-2:0])), adder_carry[k]};
      carry_generate[0]  = partial_sum & partial_carry;
      carry_propagate[0] = partial_sum ^ partial_carry;
      for (int l = 0; l < 5; l++) begin
        carry_generate[l+1]  = carry_generate[l];
        carry_propagate[l+1] = carry_propagate[l];
        for (int i = 1 << l; i < WIDTH; i++) begin
          carry_generate[l+1][i]  = carry_generate[l][i] | (carry_propagate[l][i] & carry_generate[l][i-(1<<l)]);
          carry_propagate[l+1][i] = carry_propagate[l][i] & carry_propagate[l][i-(1<<l)];
        end
      end
      adder_sum[k] = 20'(carry_propagate[0] ^ {carry_generate[5][WIDTH-2:0], 1'b0});
    end
  end

  // write interpolated quaternion
  market_pag_clock_gate u_quat_wx_gate (
    .clk         (clk),
    .enable      (phase[6]),
    .test_enable (test_enable),
    .gated_clk   (quat_wx_clk)
  );

  always_ff @(posedge quat_wx_clk) begin
    quat_w <= saturate16(even_result);
    quat_x <= saturate16(odd_result);
  end

  market_pag_clock_gate u_quat_yz_gate (
    .clk         (clk),
    .enable      (phase[7]),
    .test_enable (test_enable),
    .gated_clk   (quat_yz_clk)
  );

  always_ff @(posedge quat_yz_clk) begin
    quat_y <= saturate16(even_result);
    quat_z <= saturate16(odd_result);
  end

  // subtract the rounded squares from the norm factor
  // The factor (3 - |q|^2)/2 is 49152 less the four rounded squares, in units of 2^-15.
  market_pag_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (phase[9]),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    factor_partial <= adder_sum[7];
  end

  market_pag_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (phase[10]),
    .test_enable (test_enable),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor <= adder_sum[7][18:0];
  end

  // write interpolated translation
  market_pag_clock_gate u_trans_xy_gate (
    .clk         (clk),
    .enable      (phase[8]),
    .test_enable (test_enable),
    .gated_clk   (trans_xy_clk)
  );

  always_ff @(posedge trans_xy_clk) begin
    trans_x <= saturate16(even_result);
    trans_y <= saturate16(odd_result);
  end

  market_pag_clock_gate u_trans_z_gate (
    .clk         (clk),
    .enable      (phase[11]),
    .test_enable (test_enable),
    .gated_clk   (trans_z_clk)
  );

  always_ff @(posedge trans_z_clk) begin
    trans_z      <= saturate16(even_result);
    finished_age <= start_age;
  end

  // write normalized quaternion
  market_pag_clock_gate u_unit_xy_gate (
    .clk         (clk),
    .enable      (phase[14]),
    .test_enable (test_enable),
    .gated_clk   (unit_xy_clk)
  );

  always_ff @(posedge unit_xy_clk) begin
    unit_x <= saturate16(even_result);
    unit_y <= saturate16(odd_result);
  end

  market_pag_clock_gate u_unit_wz_gate (
    .clk         (clk),
    .enable      (phase[15]),
    .test_enable (test_enable),
    .gated_clk   (unit_wz_clk)
  );

  always_ff @(posedge unit_wz_clk) begin
    unit_w <= saturate16(even_result);
    unit_z <= saturate16(odd_result);
  end

  // write rotation entries as their products arrive
  market_pag_clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      (phase[17]),
    .test_enable (test_enable),
    .gated_clk   (entry_0_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    minus_xx    <= even_product;
    minus_yy    <= odd_product;
    rotation_22 <= adder_sum[7][18:0];
  end

  market_pag_clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      (phase[18]),
    .test_enable (test_enable),
    .gated_clk   (entry_1_clk)
  );

  always_ff @(posedge entry_1_clk) begin
    rotation_01 <= adder_sum[7][18:0];
    rotation_10 <= adder_sum[8][18:0];
  end

  market_pag_clock_gate u_entry_2_gate (
    .clk         (clk),
    .enable      (phase[19]),
    .test_enable (test_enable),
    .gated_clk   (entry_2_clk)
  );

  always_ff @(posedge entry_2_clk) begin
    rotation_00 <= adder_sum[7][18:0];
    rotation_11 <= adder_sum[8][18:0];
  end

  market_pag_clock_gate u_entry_3_gate (
    .clk         (clk),
    .enable      (phase[20]),
    .test_enable (test_enable),
    .gated_clk   (entry_3_clk)
  );

  always_ff @(posedge entry_3_clk) begin
    rotation_20 <= adder_sum[7][18:0];
    rotation_02 <= adder_sum[8][18:0];
  end

  market_pag_clock_gate u_entry_4_gate (
    .clk         (clk),
    .enable      (phase[21]),
    .test_enable (test_enable),
    .gated_clk   (entry_4_clk)
  );

  always_ff @(posedge entry_4_clk) begin
    rotation_12 <= adder_sum[7][18:0];
    rotation_21 <= adder_sum[8][18:0];
  end

  // double and saturate the entries
  assign rotation = {entry(rotation_22), entry(rotation_21), entry(rotation_20),
                     entry(rotation_12), entry(rotation_11), entry(rotation_10),
                     entry(rotation_02), entry(rotation_01), entry(rotation_00)};

  // hand the pose to the lane
  // A finished pose whose output register is still occupied waits in the entry registers,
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
