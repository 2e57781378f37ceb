// Pose multiplier

module market_pag_pose_multiplier (
  input  logic        clk,
  input  logic [16:0] operand_a,
  input  logic [18:0] operand_b,
  input  logic [18:0] base,
  input  logic [1:0]  shift,
  input  logic        negate,
  output logic [22:0] result
);

  // The result is base + rnd(a * b, 14 + shift), or base - rnd(a * b, 14 + shift) with
  // negate, not saturated, and is registered three edges after the operands. The base is
  // added above the rounding bits, so it may be non-zero only with shift 0.

  logic [9:0]  one;
  logic [9:0]  two;
  logic [9:0]  negative;

  logic [16:0] a_inverted_q;
  logic [9:0]  one_inverted_q;
  logic [9:0]  two_inverted_q;
  logic [9:0]  negative_inverted_q;
  logic [18:0] base_q;
  logic [1:0]  shift_q;
  logic        product_negative_q;

  logic [38:0] addend;
  logic [38:0] low_sum;
  logic [38:0] low_carry;
  logic [28:0] high_sum;
  logic [28:0] high_carry;

  logic [38:0] low_sum_q;
  logic [38:0] low_carry_q;
  logic [28:0] high_sum_q;
  logic [28:0] high_carry_q;
  logic [1:0]  total_shift_q;
  logic [38:0] high_sum_placed;
  logic [38:0] high_carry_placed;
  logic [38:0] first_sum;
  logic [38:0] first_carry;
  logic [38:0] sum;
  logic [38:0] carry;
  logic [38:0] total;

  // Each level of the prefix adder is kept, or synthesis folds it into a ripple chain that
  // misses the clock after placement.
  (* keep *) logic [38:0] carry_generate [7];
  logic [38:0] carry_propagate [7];

  // encode the multiplier
  market_pag_booth_encoder #(
    .WIDTH (20)
  ) u_encoder (
    .value    ({operand_b[18], operand_b}),
    .one      (one),
    .two      (two),
    .negative (negative)
  );

  // capture operands
  // A zero product rounds to zero with either rounding constant, so the sign of the product
  // is taken from the operand signs alone, and negating every digit negates the product. The
  // multiplicand and digits are held inverted: the flip-flop has only an inverted output, and
  // this takes an inverter off each of their twenty loads.
  always_ff @(posedge clk) begin
    a_inverted_q        <= ~operand_a;
    one_inverted_q      <= ~one;
    two_inverted_q      <= ~two;
    negative_inverted_q <= ~(negative ^ {10{negate}});
    base_q              <= base;
    shift_q             <= shift;
    product_negative_q  <= operand_a[16] ^ operand_b[18] ^ negate;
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

  // reduce the low and high five digits apart
  // Two trees of five digits are each a level shallower than one tree of ten.
  market_pag_booth_tree #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (5),
    .WIDTH              (39),
    .ADDEND             (1'b1)
  ) u_low_tree (
    .multiplicand (~a_inverted_q),
    .one          (~one_inverted_q[4:0]),
    .two          (~two_inverted_q[4:0]),
    .negative     (~negative_inverted_q[4:0]),
    .addend       (addend),
    .carry_in     (!product_negative_q),
    .sum          (low_sum),
    .carry        (low_carry)
  );

  market_pag_booth_tree #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (5),
    .WIDTH              (29)
  ) u_high_tree (
    .multiplicand (~a_inverted_q),
    .one          (~one_inverted_q[9:5]),
    .two          (~two_inverted_q[9:5]),
    .negative     (~negative_inverted_q[9:5]),
    .addend       ('0),
    .carry_in     (1'b0),
    .sum          (high_sum),
    .carry        (high_carry)
  );

  // capture the carry-save products
  always_ff @(posedge clk) begin
    low_sum_q     <= low_sum;
    low_carry_q   <= low_carry;
    high_sum_q    <= high_sum;
    high_carry_q  <= high_carry;
    total_shift_q <= shift_q;
  end

  // reduce four rows to two
  always_comb begin
    high_sum_placed   = {high_sum_q, 10'b0};
    high_carry_placed = {high_carry_q, 10'b0};
    first_sum         = low_sum_q ^ low_carry_q ^ high_sum_placed;
    first_carry       = ((low_sum_q & low_carry_q) | (low_sum_q & high_sum_placed)
                         | (low_carry_q & high_sum_placed)) << 1;
    sum               = first_sum ^ first_carry ^ high_carry_placed;
    carry             = ((first_sum & first_carry) | (first_sum & high_carry_placed)
                         | (first_carry & high_carry_placed)) << 1;
  end

  // add the carry-save product in six prefix levels
  always_comb begin
    carry_generate[0]  = sum & carry;
    carry_propagate[0] = sum ^ carry;
    for (int l = 0; l < 6; l++) begin
      carry_generate[l+1]  = carry_generate[l];
      carry_propagate[l+1] = carry_propagate[l];
      for (int i = 1 << l; i < 39; i++) begin
        carry_generate[l+1][i]  = carry_generate[l][i] | (carry_propagate[l][i] & carry_generate[l][i-(1<<l)]);
        carry_propagate[l+1][i] = carry_propagate[l][i] & carry_propagate[l][i-(1<<l)];
      end
    end
    total = carry_propagate[0] ^ {carry_generate[6][37:0], 1'b0};
  end

  // shift and capture the result
  always_ff @(posedge clk) begin
    case (total_shift_q)
      2'd1:    result <= total[37:15];
      2'd2:    result <= total[38:16];
      default: result <= total[36:14];
    endcase
  end

endmodule
