// Two-entry skid buffer

module market_pag_skid_buffer #(
  parameter int WIDTH = 124
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             main_load;

  // Drive the ready from the spare entry alone, so that it comes from a flip-flop.
  assign in_ready = !spare_valid;
  assign accept = in_valid && !spare_valid;
  assign main_load = !main_valid || out_ready;

  assign out_valid = main_valid;
  assign out_data = main_data;

  // track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= spare_valid || accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  // Load the port data into the spare entry whenever it is empty, because only an accepted beat is kept there.
  always_ff @(posedge clk) begin
    if (!spare_valid)
      spare_data <= in_data;
  end

  // refill the main entry
  always_ff @(posedge clk) begin
    if (main_load) begin
      if (spare_valid)
        main_data <= spare_data;
      else
        main_data <= in_data;
    end
  end

endmodule
