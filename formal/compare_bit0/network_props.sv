// Network word bits and lane 3 compare

module compare_bit0_network (
  input  logic            clk,
  input  logic            rst,
  input  logic            lw_valid,
  input  logic            lw_word_valid,
  input  logic            lw_close,
  input  logic [63:0]     lw_word,
  input  logic [2:0]      lw_shift,
  input  logic [8*64-1:0] bank_rd_data,
  input  logic            rr_space
);

  localparam int W = 8;

  logic            lw_ready;
  logic [7:0]      bank_rd_en;
  logic [8*7-1:0]  bank_rd_addr;
  logic [7:0]      bank_wr_en;
  logic [8*7-1:0]  bank_wr_addr;
  logic [8*64-1:0] bank_wr_data;
  logic            rr_valid;
  logic [511:0]    rr_row;
  logic [2:0]      rr_shift;
  logic            rr_last;

  market_pag_network #(
    .W (W)
  ) u_network (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .lw_valid      (lw_valid),
    .lw_ready      (lw_ready),
    .lw_word_valid (lw_word_valid),
    .lw_close      (lw_close),
    .lw_word       (lw_word),
    .lw_shift      (lw_shift),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .rr_valid      (rr_valid),
    .rr_space      (rr_space),
    .rr_row        (rr_row),
    .rr_shift      (rr_shift),
    .rr_last       (rr_last)
  );

  // cycles since the first reset cycle
  logic [1:0] age = 2'd0;
  logic       live;
  logic       armed;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  assign live = age >= 2'd1;
  assign armed = age >= 2'd2;

  // banks read in the last cycle
  logic [7:0] read_last = 8'd0;

  always_ff @(posedge clk) begin
    read_last <= bank_rd_en;
  end

  // Start in reset, with lane words and bank reads as the lane and bank
  // proofs guarantee them.
  always_comb begin
    if (age == 2'd0) begin
      assume (rst);
    end
    if (live && lw_valid) begin
      assume (lw_word[2:0] == 3'b000);
    end
    for (int b = 0; b < 8; b++) begin
      if (armed && read_last[b]) begin
        assume (bank_rd_data[64*b +: 3] == 3'b000);
      end
    end
  end

  // fill and row sorter
  always_comb begin
    if (live) begin
      for (int w = 0; w < 7; w++) begin
        if (3'(w) < u_network.u_fill.count) begin
          assert (u_network.u_fill.assembly[w][2:0] == 3'b000);
        end
      end
      assert (!u_network.u_sorter.sorting || u_network.u_sorter.busy);
      assert (u_network.u_sorter.loading == !u_network.u_sorter.sorting);
      if (u_network.u_sorter.busy && !u_network.u_sorter.row_marker) begin
        for (int w = 0; w < 8; w++) begin
          assert (u_network.u_sorter.held[64*w +: 3] == 3'b000);
        end
      end
    end
  end

  // The read data registers have no reset, so they are taken as clean after
  // the first reset cycle, as the bank rows are.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_comb begin
      if (age == 2'd1) begin
        assume (u_network.u_ports.g_bank[b].data[2:0] == 3'b000);
      end
      if (live) begin
        assert (!u_network.u_ports.g_bank[b].data_loading || read_last[b]);
        assert (u_network.u_ports.g_bank[b].data[2:0] == 3'b000);
        push_word: assert (u_network.push_data[64*b +: 3] == 3'b000);
        if (bank_wr_en[b]) begin
          assert (bank_wr_data[64*b +: 3] == 3'b000);
        end
      end
    end
  end

  // merge queues
  for (genvar i = 0; i < W; i++) begin : g_lane
    compare_bit0_queue u_queue_a (
      .live           (live),
      .armed          (armed),
      .head           (u_network.u_merger.g_lane[i].u_queue_a.head),
      .second_valid   (u_network.u_merger.g_lane[i].u_queue_a.second_valid),
      .second         (u_network.u_merger.g_lane[i].u_queue_a.second),
      .source_valid   (u_network.u_merger.g_lane[i].u_queue_a.source_valid),
      .source_key     (u_network.u_merger.g_lane[i].u_queue_a.source_key),
      .read_pointer   (u_network.u_merger.g_lane[i].u_queue_a.read_pointer),
      .write_pointer  (u_network.u_merger.g_lane[i].u_queue_a.write_pointer),
      .rest_count     (u_network.u_merger.g_lane[i].u_queue_a.rest_count),
      .rest_not_empty (u_network.u_merger.g_lane[i].u_queue_a.rest_not_empty),
      .read_select    (u_network.u_merger.g_lane[i].u_queue_a.read_select),
      .push_select    (u_network.u_merger.g_lane[i].u_queue_a.push_select),
      .rest           (u_network.u_merger.g_lane[i].u_queue_a.rest)
    );

    compare_bit0_queue u_queue_b (
      .live           (live),
      .armed          (armed),
      .head           (u_network.u_merger.g_lane[i].u_queue_b.head),
      .second_valid   (u_network.u_merger.g_lane[i].u_queue_b.second_valid),
      .second         (u_network.u_merger.g_lane[i].u_queue_b.second),
      .source_valid   (u_network.u_merger.g_lane[i].u_queue_b.source_valid),
      .source_key     (u_network.u_merger.g_lane[i].u_queue_b.source_key),
      .read_pointer   (u_network.u_merger.g_lane[i].u_queue_b.read_pointer),
      .write_pointer  (u_network.u_merger.g_lane[i].u_queue_b.write_pointer),
      .rest_count     (u_network.u_merger.g_lane[i].u_queue_b.rest_count),
      .rest_not_empty (u_network.u_merger.g_lane[i].u_queue_b.rest_not_empty),
      .read_select    (u_network.u_merger.g_lane[i].u_queue_b.read_select),
      .push_select    (u_network.u_merger.g_lane[i].u_queue_b.push_select),
      .rest           (u_network.u_merger.g_lane[i].u_queue_b.rest)
    );
  end

  // chosen row and the output row sort
  always_comb begin
    if (armed && u_network.u_merger.chosen_valid) begin
      for (int w = 0; w < W; w++) begin
        assert (u_network.u_merger.chosen[64*w +: 3] == 3'b000);
      end
    end
    for (int r = 1; r < 3; r++) begin
      if (armed && u_network.u_merger.u_partial.stage_valid[r]) begin
        for (int w = 0; w < W; w++) begin
          assert (u_network.u_merger.u_partial.stage_in[r][64*w +: 3] == 3'b000);
        end
      end
    end
    if (live && u_network.merge_write) begin
      for (int w = 0; w < W; w++) begin
        assert (u_network.merge_write_words[64*w +: 3] == 3'b000);
      end
    end
  end

  // The mutant replaces a[0] && !b[0] with a[0] in lane 3's compare of the
  // heads, whose result the loop keeps only in the branch checked here.
  logic [68:0] head_a;
  logic [68:0] head_b;
  logic        upper_greater;
  logic        now_after;
  logic        now_after_mutant;

  assign head_a = u_network.u_merger.a_head[3];
  assign head_b = u_network.u_merger.b_head[4];
  assign now_after = u_network.u_merger.g_lane[3].now_after;

  market_pag_compare #(
    .WIDTH (68)
  ) u_compare_upper (
    .a         (head_a[68:1]),
    .b         (head_b[68:1]),
    .a_greater (upper_greater)
  );

  assign now_after_mutant = upper_greater || (head_a[68:1] == head_b[68:1] && head_a[0]);

  always_comb begin
    if (armed) begin
      compare_b0: assert (u_network.u_merger.g_lane[3].u_compare_after_a.b[0] == 1'b0);
    end
    if (live && !u_network.u_merger.advance && u_network.u_merger.a_head_valid[3]
        && u_network.u_merger.b_head_valid[4]) begin
      mutant_same: assert (now_after_mutant == now_after);
    end
  end

`ifdef COVER
  // Reach the kept compare with a real or pad word at the head of run B.
  always_comb begin
    if (live) begin
      cover (u_network.u_merger.advance_next && !u_network.u_merger.advance
             && u_network.u_merger.a_head_valid[3] && u_network.u_merger.b_head_valid[4]
             && !head_b[68]);
    end
  end
`endif

endmodule
