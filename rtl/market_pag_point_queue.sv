// Point queue, two entries in and one out per cycle

module market_pag_point_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 59
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic [1:0]       push_count,
  input  logic [WIDTH-1:0] push_first,
  input  logic [WIDTH-1:0] push_second,
  output logic             room_one,
  output logic             room_two,
  output logic             empty,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_entry
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] slot [DEPTH];
  logic [DEPTH-1:0] slot_write;
  logic [DEPTH-1:0] slot_clk;
  logic [AW:0]      count;
  logic [AW-1:0]    write_index;
  logic [AW-1:0]    write_next;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] oldest_entry;
  logic [WIDTH-1:0] even_data;
  logic [WIDTH-1:0] odd_data;
  logic             load_head;
  logic             head_clk;
  logic             head_valid;
  logic [WIDTH-1:0] head_entry;

  // flag free space
  assign room_one = count < (AW + 1)'(DEPTH);
  assign room_two = count < (AW + 1)'(DEPTH - 1);
  assign empty = count == '0 && !head_valid;

  // Steer the two inputs by slot parity, because two pushes in one cycle always land in an even and an odd slot.
  assign write_next = write_index + 1'b1;
  assign even_data = write_index[0] ? push_second : push_first;
  assign odd_data = write_index[0] ? push_first : push_second;

  // write the storage slots
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    assign slot_write[k] = (push_count != 2'd0 && write_index == AW'(k)) || (push_count == 2'd2 && write_next == AW'(k));

    market_pag_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[k]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[k])
    );

    logic [WIDTH-1:0] slot_value;

    if (k % 2 == 0) begin : g_even
      always_ff @(posedge slot_clk[k]) begin
        slot_value <= even_data;
      end
    end else begin : g_odd
      always_ff @(posedge slot_clk[k]) begin
        slot_value <= odd_data;
      end
    end

    assign slot[k] = slot_value;
  end

  // move the oldest entry to the output register
  assign load_head = count != '0 && (!head_valid || out_ready);

  market_pag_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  // Select the oldest slot with a one-hot pointer, because a binary index would drive every slot bit through one decoder.
  always_comb begin
    oldest_entry = '0;
    for (int k = 0; k < DEPTH; k++)
      oldest_entry = oldest_entry | (slot[k] & {WIDTH{read_select[k]}});
  end

  always_ff @(posedge head_clk) begin
    head_entry <= oldest_entry;
  end

  // update pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_index <= '0;
      read_select <= DEPTH'(1);
      head_valid <= 1'b0;
    end else begin
      count <= count + (AW + 1)'(push_count) - (AW + 1)'(load_head);
      write_index <= write_index + AW'(push_count);
      if (load_head) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        head_valid <= 1'b1;
      end else if (out_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign out_valid = head_valid;
  assign out_entry = head_entry;

  // Pushes never exceed the free space.
  always_ff @(posedge clk) begin
    if (!rst)
      assert (push_count <= 2'd2 && (AW + 1)'(push_count) <= (AW + 1)'(DEPTH) - count);
  end

endmodule
