// Bitonic partial merger

module market_pag_partial_merger #(
  parameter int W = 8,
  parameter int META = 9
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,
  input  logic            in_valid,
  input  logic [W*64-1:0] in_words,
  input  logic [META-1:0] in_meta,
  output logic            busy,
  output logic            out_valid,
  output logic [W*64-1:0] out_words,
  output logic [META-1:0] out_meta
);

  // One rank per stage, and the last rank registered as well, since the
  // bank write register selects between it and the fill row.
  localparam int RANKS = (W == 8) ? 3 : 2;

  logic [W*64-1:0]  stage_in [RANKS];
  logic [W*64-1:0]  stage_out [RANKS];
  logic [META-1:0]  stage_meta [RANKS+1];
  logic [RANKS:0]   stage_valid;

  assign stage_in[0] = in_words;
  assign stage_meta[0] = in_meta;
  assign stage_valid[0] = in_valid;

  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    localparam int DISTANCE = W >> (r + 1);

    // half cleaner of each block
    for (genvar i = 0; i < W; i++) begin : g_pair
      if ((i & DISTANCE) == 0) begin : g_low
        logic [63:0] low;
        logic [63:0] high;
        logic        swap;

        assign low = stage_in[r][64*i +: 64];
        assign high = stage_in[r][64*(i + DISTANCE) +: 64];

        market_pag_compare #(
          .WIDTH (64)
        ) u_compare (
          .a         (low),
          .b         (high),
          .a_greater (swap)
        );

        assign stage_out[r][64*i +: 64] = swap ? high : low;
        assign stage_out[r][64*(i + DISTANCE) +: 64] = swap ? low : high;
      end
    end

    // stage register
    logic  stage_clk;

    market_pag_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[r]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    if (r < RANKS - 1) begin : g_register
      always_ff @(posedge stage_clk) begin
        stage_in[r + 1] <= stage_out[r];
      end
    end else begin : g_output
      always_ff @(posedge stage_clk) begin
        out_words <= stage_out[r];
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_meta[r + 1] <= stage_meta[r];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[r + 1] <= 1'b0;
      end else begin
        stage_valid[r + 1] <= stage_valid[r];
      end
    end
  end

  assign busy = |stage_valid[RANKS:1];
  assign out_valid = stage_valid[RANKS];
  assign out_meta = stage_meta[RANKS];

endmodule
