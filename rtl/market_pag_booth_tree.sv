// Booth partial products and carry-save tree

module market_pag_booth_tree #(
  parameter int               MULTIPLICAND_WIDTH = 16,
  parameter int               DIGITS             = 8,
  parameter int               WIDTH              = 34,
  parameter logic [WIDTH-1:0] CONSTANT           = '0,
  parameter bit               ADDEND             = 1'b0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  input  logic [DIGITS-1:0]             negative,
  input  logic [WIDTH-1:0]              addend,
  input  logic                          carry_in,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  // sum + carry = multiplicand * multiplier + CONSTANT + addend + carry_in, modulo 2^WIDTH,
  // where the multiplier is given by its Booth digits and both factors are signed.

  localparam int A    = MULTIPLICAND_WIDTH;
  localparam int ROWS = DIGITS + 1 + (ADDEND ? 1 : 0);

  // Each row is sign-extended by inverting its top bit and adding -2^(A + 2k), and all those
  // constants are summed here into one row.
  function automatic logic [WIDTH-1:0] fixed_row();
    logic [WIDTH-1:0] total;
    total = CONSTANT;
    for (int k = 0; k < DIGITS; k++)
      total = total - (WIDTH'(1) << (A + 2 * k));
    return total;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam logic [WIDTH-1:0] FIXED  = fixed_row();
  localparam int               LEVELS = level_count();

  // The negation bit of the last digit goes above row 0 when that row leaves room, and into
  // the constant row otherwise, where the caller's CONSTANT must leave that bit clear.
  localparam bit LAST_IN_ROW_ZERO = (2 * (DIGITS - 1) > A);

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // select partial products
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      logic [A:0]       selected;
      logic [A:0]       row;
      logic [WIDTH-1:0] placed;
      if (one[k])
        selected = {multiplicand[A-1], multiplicand};
      else if (two[k])
        selected = {multiplicand, 1'b0};
      else
        selected = '0;
      row    = selected ^ {(A + 1){negative[k]}};
      placed = WIDTH'({!row[A], row[A-1:0]}) << (2 * k);
      if (k > 0)
        placed[2*k-2] = negative[k-1];
      if (k == DIGITS - 1)
        placed[0] = carry_in;
      if (k == 0 && LAST_IN_ROW_ZERO)
        placed[2*DIGITS-2] = negative[DIGITS-1];
      rows[k] = placed;
    end
    rows[DIGITS] = FIXED;
    if (!LAST_IN_ROW_ZERO)
      rows[DIGITS][2*DIGITS-2] = negative[DIGITS-1];
    if (ADDEND)
      rows[ROWS-1] = addend;
  end

  // reduce three rows to two per level
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int SIZE = rows_at(l);

    logic [SIZE-1:0][WIDTH-1:0] row;

    if (l == 0) begin : first
      assign row = rows;
    end
    else begin : reduce
      localparam int COUNT  = rows_at(l - 1);
      localparam int GROUPS = COUNT / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = level[l-1].row[3*g];
        assign y = level[l-1].row[3*g+1];
        assign z = level[l-1].row[3*g+2];
        assign row[2*g]   = x ^ y ^ z;
        assign row[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar k = 0; k < COUNT - 3 * GROUPS; k++) begin : pass
        assign row[2*GROUPS+k] = level[l-1].row[3*GROUPS+k];
      end
    end
  end

  assign sum   = level[LEVELS].row[0];
  assign carry = level[LEVELS].row[1];

endmodule
