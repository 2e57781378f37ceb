// Merge queue word bits

module compare_bit0_queue (
  input  logic             live,
  input  logic             armed,
  input  logic [68:0]      head,
  input  logic             second_valid,
  input  logic [68:0]      second,
  input  logic             source_valid,
  input  logic [68:0]      source_key,
  input  logic [1:0]       read_pointer,
  input  logic [1:0]       write_pointer,
  input  logic [2:0]       rest_count,
  input  logic             rest_not_empty,
  input  logic [1:0]       read_select [4],
  input  logic [3:0]       push_select,
  input  logic [1:0][63:0] rest
);

  // The refill FIFO holds two words. An entry is live while it lies between
  // the read and the write pointer, and only a live entry may be selected.
  always_comb begin
    if (live) begin
      assert (read_pointer < 2'd2);
      assert (write_pointer < 2'd2);
      assert (rest_not_empty == (rest_count != 3'd0));
      assert (write_pointer[0] == (read_pointer[0] ^ rest_count[0]));
      for (int j = 0; j < 4; j++) begin
        assert (push_select[j] == !rest_not_empty);
        for (int k = 0; k < 2; k++) begin
          assert (read_select[j][k] == (rest_not_empty && read_pointer == 2'(k)));
        end
      end
      for (int k = 0; k < 2; k++) begin
        if ((rest_not_empty && read_pointer == 2'(k)) || rest_count >= 3'd2) begin
          assert (rest[k][2:0] == 3'b000);
        end
      end
    end
  end

  // words that reach the compares
  always_comb begin
    if (live && second_valid) begin
      assert (second[2:0] == 3'b000);
    end
    if (live && source_valid) begin
      assert (source_key[2:0] == 3'b000);
    end
    if (armed) begin
      assert (head[2:0] == 3'b000);
    end
  end

endmodule
