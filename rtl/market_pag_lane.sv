// Transform lane

module market_pag_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // point queue
  input  logic         pq_valid,
  output logic         pq_ready,
  input  logic         pq_point,
  input  logic         pq_new_column,
  input  logic         pq_close,
  input  logic [55:0]  pq_record,
  output logic         lane_idle,
  input  logic [2:0]   cfg_shift,
  input  logic [47:0]  cfg_origin,

  // pose from the interpolator
  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic [143:0] pose_rot,
  input  logic [47:0]  pose_trans,
  input  logic [3:0]   pose_age,

  // sort words to the network
  output logic         lw_valid,
  input  logic         lw_ready,
  output logic         lw_word_valid,
  output logic         lw_close,
  output logic [63:0]  lw_word,
  output logic [2:0]   lw_shift
);

  // Pipeline
  //
  //   stage 1  entry from the point queue, coordinates as Booth digits
  //   stage 2  products in carry-save form above the rounding point, with the rounding carry
  //   stage 3  coordinates in carry-save form
  //   stage 4  summed coordinates
  //   output   saturated coordinates in the sort word, in the head register or the spare
  //            behind it
  //
  // Every stage moves when the spare is empty. The spare takes the one word that the
  // pipeline delivers in the cycle in which the head is stalled, so the stall never depends
  // on lw_ready within a cycle.

  logic advance;
  logic accept;
  logic take_pose;
  logic entry_beat;

  // configuration copy
  logic [2:0]  shift;
  logic [47:0] origin;
  logic        config_clk;

  // pose of the open column
  logic [143:0] rotation;
  logic [47:0]  translation;
  logic [3:0]   age;
  logic         pose_clk;

  // digits of the incoming point
  logic [2:0][7:0] one;
  logic [2:0][7:0] two;
  logic [2:0][7:0] negative;
  logic [2:0]      zero;

  // stage 1
  logic            s1_valid;
  logic            s1_point;
  logic            s1_close;
  logic [2:0][7:0] s1_one;
  logic [2:0][7:0] s1_two;
  logic [2:0][7:0] s1_negative;
  logic [2:0]      s1_zero;
  logic [7:0]      s1_intensity;
  logic            s1_clk;

  // stage 2
  logic             s2_valid;
  logic             s2_point;
  logic             s2_close;
  logic [8:0][19:0] s2_sum;
  logic [8:0][19:0] s2_carry;
  logic [8:0]       s2_round;
  logic [2:0][16:0] s2_offset;
  logic [3:0]       s2_age;
  logic [7:0]       s2_intensity;
  logic             s2_clk;

  // stage 3
  logic             s3_valid;
  logic             s3_point;
  logic             s3_close;
  logic [2:0][19:0] s3_sum;
  logic [2:0][19:0] s3_carry;
  logic [3:0]       s3_age;
  logic [7:0]       s3_intensity;
  logic             s3_clk;

  // stage 4
  logic             s4_valid;
  logic             s4_point;
  logic             s4_close;
  logic [2:0][19:0] s4_total;
  logic [3:0]       s4_age;
  logic [7:0]       s4_intensity;
  logic             s4_clk;

  // output
  logic             deliver;
  logic [63:0]      word;
  logic             head_valid;
  logic             head_point;
  logic             head_close;
  logic [63:0]      head_word;
  logic             spare_valid;
  logic             spare_point;
  logic             spare_close;
  logic [63:0]      spare_word;
  logic             pop;

  // combinational stage results
  logic [8:0][33:0] product_sum;
  logic [8:0][33:0] product_carry;
  logic [8:0]       product_negative;
  logic [8:0]       round;
  logic [2:0][16:0] offset;
  logic [2:0][19:0] coord_sum;
  logic [2:0][19:0] coord_carry;
  logic [2:0][15:0] coord;

  // hand over entries and poses
  // An entry that opens a column waits for a pose, and takes it in the cycle in which it
  // enters stage 1.
  assign advance    = !spare_valid;
  assign pq_ready   = advance && (!pq_new_column || pose_valid);
  assign pose_ready = pq_valid && pq_new_column && advance;
  assign accept     = pq_valid && pq_ready;
  assign take_pose  = pose_valid && pose_ready;
  assign entry_beat = pq_point || pq_close;

  assign lane_idle = !(s1_valid || s2_valid || s3_valid || s4_valid || head_valid || spare_valid);

  // hold configuration
  market_pag_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (lane_idle),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    shift  <= cfg_shift;
    origin <= cfg_origin;
  end

  // hold the column's pose
  market_pag_clock_gate u_pose_gate (
    .clk         (clk),
    .enable      (take_pose),
    .test_enable (test_enable),
    .gated_clk   (pose_clk)
  );

  always_ff @(posedge pose_clk) begin
    rotation    <= pose_rot;
    translation <= pose_trans;
    age         <= pose_age;
  end

  // advance valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end
    else if (advance) begin
      s1_valid <= accept && entry_beat;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // encode the coordinates
  for (genvar j = 0; j < 3; j++) begin : coordinate
    market_pag_booth_encoder #(
      .WIDTH (16)
    ) u_encoder (
      .value    (pq_record[16*j +: 16]),
      .one      (one[j]),
      .two      (two[j]),
      .negative (negative[j])
    );

    assign zero[j] = pq_record[16*j +: 16] == '0;
  end

  // capture the entry
  market_pag_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (accept && entry_beat),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_point     <= pq_point;
    s1_close     <= pq_close;
    s1_one       <= one;
    s1_two       <= two;
    s1_negative  <= negative;
    s1_zero      <= zero;
    s1_intensity <= pq_record[55:48];
  end

  // multiply into carry-save form
  // Each tree adds 2^13 - 1 and, unless the product is negative, one more, so the carry out
  // of the low 14 bits is the rounding carry with ties away from zero. The rows are kept
  // modulo 2^34, which leaves the upper 20 bits exact for the three-way sum.
  for (genvar i = 0; i < 9; i++) begin : entry
    logic [15:0] weight;
    logic [14:0] low;

    assign weight              = rotation[16*i +: 16];
    assign product_negative[i] = (weight[15] ^ s1_negative[i%3][7]) && (weight != '0) && !s1_zero[i%3];

    market_pag_booth_tree #(
      .MULTIPLICAND_WIDTH (16),
      .DIGITS             (8),
      .WIDTH              (34),
      .CONSTANT           (34'h1FFF)
    ) u_tree (
      .multiplicand (weight),
      .one          (s1_one[i%3]),
      .two          (s1_two[i%3]),
      .negative     (s1_negative[i%3]),
      .addend       ('0),
      .carry_in     (!product_negative[i]),
      .sum          (product_sum[i]),
      .carry        (product_carry[i])
    );

    assign low      = {1'b0, product_sum[i][13:0]} + {1'b0, product_carry[i][13:0]};
    assign round[i] = low[14];
  end

  always_comb begin
    for (int a = 0; a < 3; a++)
      offset[a] = {translation[16*a+15], translation[16*a +: 16]} - {origin[16*a+15], origin[16*a +: 16]};
  end

  market_pag_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (advance && s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_point     <= s1_point;
    s2_close     <= s1_close;
    for (int i = 0; i < 9; i++) begin
      s2_sum[i]   <= product_sum[i][33:14];
      s2_carry[i] <= product_carry[i][33:14];
    end
    s2_round     <= round;
    s2_offset    <= offset;
    s2_age       <= age;
    s2_intensity <= s1_intensity;
  end

  // reduce the products
  // Seven rows are reduced by carry-save stages and the three rounding carries enter the
  // free low bit of carry rows, so every row keeps its length of 20 bits.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [19:0] offset_row;
      logic [19:0] sum_a;
      logic [19:0] carry_a;
      logic [19:0] sum_b;
      logic [19:0] carry_b;
      logic [19:0] sum_c;
      logic [19:0] carry_c;
      logic [19:0] sum_d;
      logic [19:0] carry_d;
      logic [19:0] sum_e;
      logic [19:0] carry_e;
      offset_row = {{3{s2_offset[a][16]}}, s2_offset[a]};

      sum_a   = s2_sum[3*a] ^ s2_carry[3*a] ^ s2_sum[3*a+1];
      carry_a = {(s2_sum[3*a][18:0] & s2_carry[3*a][18:0]) | (s2_sum[3*a][18:0] & s2_sum[3*a+1][18:0])
                 | (s2_carry[3*a][18:0] & s2_sum[3*a+1][18:0]), s2_round[3*a]};
      sum_b   = s2_carry[3*a+1] ^ s2_sum[3*a+2] ^ s2_carry[3*a+2];
      carry_b = {(s2_carry[3*a+1][18:0] & s2_sum[3*a+2][18:0]) | (s2_carry[3*a+1][18:0] & s2_carry[3*a+2][18:0])
                 | (s2_sum[3*a+2][18:0] & s2_carry[3*a+2][18:0]), s2_round[3*a+1]};

      sum_c   = sum_a ^ carry_a ^ sum_b;
      carry_c = {(sum_a[18:0] & carry_a[18:0]) | (sum_a[18:0] & sum_b[18:0]) | (carry_a[18:0] & sum_b[18:0]),
                 s2_round[3*a+2]};

      sum_d   = sum_c ^ carry_c ^ carry_b;
      carry_d = {(sum_c[18:0] & carry_c[18:0]) | (sum_c[18:0] & carry_b[18:0]) | (carry_c[18:0] & carry_b[18:0]),
                 1'b0};

      sum_e   = sum_d ^ carry_d ^ offset_row;
      carry_e = {(sum_d[18:0] & carry_d[18:0]) | (sum_d[18:0] & offset_row[18:0]) | (carry_d[18:0] & offset_row[18:0]),
                 1'b0};

      coord_sum[a]   = sum_e;
      coord_carry[a] = carry_e;
    end
  end

  market_pag_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (advance && s2_valid),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_point     <= s2_point;
    s3_close     <= s2_close;
    s3_sum       <= coord_sum;
    s3_carry     <= coord_carry;
    s3_age       <= s2_age;
    s3_intensity <= s2_intensity;
  end

  // sum the coordinates
  market_pag_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (advance && s3_valid),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_point     <= s3_point;
    s4_close     <= s3_close;
    for (int a = 0; a < 3; a++)
      s4_total[a] <= s3_sum[a] + s3_carry[a];
    s4_age       <= s3_age;
    s4_intensity <= s3_intensity;
  end

  // saturate
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      if (!s4_total[a][19] && s4_total[a][18:15] != 4'b0)
        coord[a] = 16'h7FFF;
      else if (s4_total[a][19] && s4_total[a][18:15] != 4'hF)
        coord[a] = 16'h8000;
      else
        coord[a] = s4_total[a][15:0];
    end
  end

  // form the sort word
  // Inverting the top bit of each coordinate turns its key field into offset binary.
  always_comb begin
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    logic [11:0] middle;
    x      = {~coord[0][15], coord[0][14:0]};
    y      = {~coord[1][15], coord[1][14:0]};
    z      = {~coord[2][15], coord[2][14:0]};
    middle = {s4_age, ~s4_intensity};
    case (shift)
      3'd2:    word = {1'b0, z[15:2], y[15:2], x[15:2], middle, z[1:0], y[1:0], x[1:0], 3'b0};
      3'd3:    word = {1'b0, z[15:3], y[15:3], x[15:3], middle, z[2:0], y[2:0], x[2:0], 3'b0};
      3'd4:    word = {1'b0, z[15:4], y[15:4], x[15:4], middle, z[3:0], y[3:0], x[3:0], 3'b0};
      3'd5:    word = {1'b0, z[15:5], y[15:5], x[15:5], middle, z[4:0], y[4:0], x[4:0], 3'b0};
      3'd6:    word = {1'b0, z[15:6], y[15:6], x[15:6], middle, z[5:0], y[5:0], x[5:0], 3'b0};
      default: word = '0;
    endcase
  end

  // stall at the output
  assign deliver = advance && s4_valid;
  assign pop     = head_valid && lw_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (spare_valid) begin
        if (pop) begin
          head_valid  <= 1'b1;
          spare_valid <= 1'b0;
        end
      end
      else if (deliver) begin
        if (head_valid && !pop)
          spare_valid <= 1'b1;
        else
          head_valid <= 1'b1;
      end
      else if (pop)
        head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_valid && pop) begin
      head_point <= spare_point;
      head_close <= spare_close;
      head_word  <= spare_word;
    end
    else if (deliver && (!head_valid || pop)) begin
      head_point <= s4_point;
      head_close <= s4_close;
      head_word  <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver && head_valid && !pop) begin
      spare_point <= s4_point;
      spare_close <= s4_close;
      spare_word  <= word;
    end
  end

  assign lw_valid      = head_valid;
  assign lw_word_valid = head_point;
  assign lw_close      = head_close;
  assign lw_word       = head_word;
  assign lw_shift      = shift;

endmodule
