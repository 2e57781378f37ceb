// Radix-4 Booth encoder

module market_pag_booth_encoder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two,
  output logic [WIDTH/2-1:0] negative
);

  // recode each bit pair with the bit below it
  // WIDTH must be even; the caller sign-extends a signed value of odd width.
  always_comb begin
    for (int k = 0; k < WIDTH / 2; k++) begin
      logic high;
      logic middle;
      logic low;
      high        = value[2*k+1];
      middle      = value[2*k];
      low         = (k == 0) ? 1'b0 : value[2*k-1];
      one[k]      = middle ^ low;
      two[k]      = (high && !middle && !low) || (!high && middle && low);
      negative[k] = high;
    end
  end

endmodule
