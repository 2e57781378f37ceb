// Pose multiplier

module market_pag_pose_multiplier (
  input  logic        clk,
  input  logic [16:0] operand_a,
  input  logic [18:0] operand_b,
  input  logic [18:0] base,
  input  logic [1:0]  shift,
  output logic [22:0] result
);

  // The result is base + rnd(a * b, 14 + shift), not saturated, two edges after the operands.
  // The base is added above the rounding bits, so it may be non-zero only with shift 0.

  logic [9:0]  one;
  logic [9:0]  two;
  logic [9:0]  negative;
  logic        product_negative;

  logic [16:0] a_q;
  logic [9:0]  one_q;
  logic [9:0]  two_q;
  logic [9:0]  negative_q;
  logic [18:0] base_q;
  logic [1:0]  shift_q;
  logic        product_negative_q;

  logic [38:0] addend;
  logic [38:0] sum;
  logic [38:0] carry;

  logic [38:0] sum_q;
  logic [38:0] carry_q;
  logic [1:0]  result_shift_q;
  logic [38:0] total;

  // encode the multiplier
  market_pag_booth_encoder #(
    .WIDTH (20)
  ) u_encoder (
    .value    ({operand_b[18], operand_b}),
    .one      (one),
    .two      (two),
    .negative (negative)
  );

  assign product_negative = (operand_a[16] ^ operand_b[18]) && (operand_a != '0) && (operand_b != '0);

  // capture operands
  always_ff @(posedge clk) begin
    a_q                <= operand_a;
    one_q              <= one;
    two_q              <= two;
    negative_q         <= negative;
    base_q             <= base;
    shift_q            <= shift;
    product_negative_q <= product_negative;
  end

  // add base and rounding to the product
  // Half an output step less one is added here, and one more unless the product is negative,
  // which rounds ties away from zero.
  always_comb begin
    addend = {{6{base_q[18]}}, base_q, 14'b0};
    case (shift_q)
      2'd1:    addend[13:0] = 14'h3FFF;
      2'd2:    addend[14:0] = 15'h7FFF;
      default: addend[12:0] = 13'h1FFF;
    endcase
  end

  market_pag_booth_tree #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (10),
    .WIDTH              (39),
    .ADDEND             (1'b1)
  ) u_tree (
    .multiplicand (a_q),
    .one          (one_q),
    .two          (two_q),
    .negative     (negative_q),
    .addend       (addend),
    .carry_in     (!product_negative_q),
    .sum          (sum),
    .carry        (carry)
  );

  always_ff @(posedge clk) begin
    sum_q          <= sum;
    carry_q        <= carry;
    result_shift_q <= shift_q;
  end

  // add and shift
  assign total = sum_q + carry_q;

  always_comb begin
    case (result_shift_q)
      2'd1:    result = total[37:15];
      2'd2:    result = total[38:16];
      default: result = total[36:14];
    endcase
  end

endmodule
