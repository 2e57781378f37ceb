// Unsigned magnitude comparator

module market_pag_compare #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             a_greater
);

  // Greater and equal flags combine pairwise from the bits up, so the depth
  // grows with log2(WIDTH) rather than with WIDTH.
  function automatic int tree_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0] greater [LEVELS+1];
  logic [SPAN-1:0] equal [LEVELS+1];

  for (genvar i = 0; i < SPAN; i++) begin : g_bit
    if (i < WIDTH) begin : g_used
      assign greater[0][i] = a[i] && !b[i];
      assign equal[0][i] = a[i] == b[i];
    end else begin : g_unused
      assign greater[0][i] = 1'b0;
      assign equal[0][i] = 1'b1;
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar i = 0; i < (SPAN >> level); i++) begin : g_node
      assign greater[level][i] = greater[level-1][2*i+1]
                              || (equal[level-1][2*i+1] && greater[level-1][2*i]);
      assign equal[level][i] = equal[level-1][2*i+1] && equal[level-1][2*i];
    end
    for (genvar i = (SPAN >> level); i < SPAN; i++) begin : g_spare
      assign greater[level][i] = 1'b0;
      assign equal[level][i] = 1'b1;
    end
  end

  assign a_greater = greater[LEVELS][0];

endmodule
