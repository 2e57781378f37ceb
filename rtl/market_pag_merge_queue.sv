// Merge queue of one lane and one run

module market_pag_merge_queue #(
  parameter int W = 8,
  parameter int DEPTH = 4,
  parameter int LANE = 0,
  parameter bit SIDE_B = 1'b0,
  parameter int PAIR_BITS = (W == 8) ? 4 : 5
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  // pass control
  input  logic                 init,
  input  logic [2:0]           pass,
  input  logic [1:0]           source,
  input  logic [5:0]           rows,
  input  logic                 check,
  input  logic [6:0]           written,

  // bank read request
  output logic                 request,
  output logic                 request_high,
  output logic [6:0]           request_address,
  output logic                 request_pad,
  output logic [2:0]           request_credit,
  input  logic                 grant,

  // refill
  input  logic                 push,
  input  logic [63:0]          push_data,

  // merge loop
  output logic [63:0]          head,
  output logic [PAIR_BITS-1:0] head_pair,
  output logic                 head_ready,
  output logic                 head_ended,
  input  logic                 pop
);

  localparam int LOGW = (W == 8) ? 3 : 2;
  localparam int TOTAL = 128 / W;
  localparam int REST = DEPTH - 1;

  logic [REST-1:0][63:0] rest;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            rest_count;
  logic                  rest_not_empty;
  logic                  head_valid;
  logic                  head_load;
  logic                  head_takes_push;
  logic                  rest_push;
  logic                  rest_pop;
  logic [63:0]           head_next;
  logic                  head_clk;
  logic [5:0]            issued;
  logic [5:0]            popped;
  logic [5:0]            popped_next;
  logic [2:0]            credit;
  logic [7:0]            position;
  logic [7:0]            run;
  logic [7:0]            address_position;
  logic [7:0]            stepped;
  logic                  wrap;
  logic [7:0]            unit;
  logic                  written_ok;
  logic [PAIR_BITS-1:0]  pair_next;

  // Run A of a pair starts at a multiple of twice the run length and run B
  // one run length later, so the B address is the A position with that bit set.
  assign run = 8'(W) << pass;
  assign address_position = SIDE_B ? position | run : position;

  // next A position, skipping the B run at the end of each A run
  assign stepped = position + 8'(W);
  assign wrap = ((stepped & (run - 8'd1)) >> LOGW) == 8'd0;

  // request
  assign unit = address_position >> LOGW;
  assign written_ok = !check || unit < {1'b0, written};
  assign request = issued != 6'(TOTAL) && credit != 3'(DEPTH) && written_ok;
  assign request_high = address_position[2];
  assign request_address = {source, address_position[7:3]};
  assign request_pad = {1'b0, address_position[7:3]} >= rows;
  assign request_credit = credit;

  // fetch state
  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 6'(TOTAL);
      credit <= 3'd0;
    end else if (init) begin
      issued <= 6'd0;
      credit <= 3'd0;
    end else begin
      if (grant) begin
        issued <= issued + 6'd1;
      end
      credit <= credit + 3'(grant) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      position <= 8'(LANE);
    end else if (grant) begin
      position <= wrap ? stepped + run : stepped;
    end
  end

  // head pair index and end of the run
  assign popped_next = popped + 6'd1;
  assign pair_next = PAIR_BITS'(popped_next >> pass);

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 6'(TOTAL);
      head_pair <= '0;
      head_ended <= 1'b1;
    end else if (init) begin
      popped <= 6'd0;
      head_pair <= '0;
      head_ended <= 1'b0;
    end else if (pop) begin
      popped <= popped_next;
      head_pair <= pair_next;
      head_ended <= popped_next == 6'(TOTAL);
    end
  end

  // The head has its own register, so the merge loop compares flip-flop
  // outputs and a pop only enables the head's clock gate.
  assign head_takes_push = (pop || !head_valid) && !rest_not_empty;
  assign head_load = (pop || !head_valid) && (rest_not_empty || push);
  assign head_next = rest_not_empty ? rest[read_pointer] : push_data;
  assign rest_push = push && !head_takes_push;
  assign rest_pop = pop && rest_not_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      rest_count <= 3'd0;
      rest_not_empty <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !pop);
      if (rest_push) begin
        write_pointer <= (write_pointer == 2'(REST - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (rest_pop) begin
        read_pointer <= (read_pointer == 2'(REST - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      rest_count <= rest_count + 3'(rest_push) - 3'(rest_pop);
      rest_not_empty <= rest_count + 3'(rest_push) - 3'(rest_pop) != 3'd0;
    end
  end

  assign head_ready = head_valid || head_ended;

  market_pag_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  // queue behind the head, one gated register each
  for (genvar k = 0; k < REST; k++) begin : g_entry
    logic  entry_enable;
    logic  entry_clk;

    assign entry_enable = rest_push && write_pointer == 2'(k);

    market_pag_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      rest[k] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && !head_valid));
      assert (!(rest_push && rest_count == 3'(REST)));
    end
  end

endmodule
