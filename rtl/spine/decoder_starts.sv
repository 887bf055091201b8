module decoder_starts (
  input  logic [143:0] tables,
  input  logic [2:0] entry,
  output logic [31:0] starts,
  output logic [2:0] exit_distance,
  output logic [11:0] lead_counts,
  output logic [15:0] pair_counts
);

  // per block: one-hot exit distance and start flags for entries 0..3
  logic [7:0] leave [8][4];
  logic [3:0] reach [8][4];

  always_comb
    for (int b = 0; b < 8; b++) begin
      reach[b][0] = {tables[18 * b + 12 +: 3], 1'b1};
      reach[b][1] = {tables[18 * b + 15 +: 2], 2'b10};
      reach[b][2] = {tables[18 * b + 17], 3'b100};
      reach[b][3] = 4'b1000;
      for (int e = 0; e < 4; e++)
        leave[b][e] = 8'd1 << tables[18 * b + 3 * e +: 3];
    end

  // pair transfer: distance into a pair of blocks to distance past it, composed beside the chain
  logic [7:0] pair_leave [3][8];

  always_comb
    for (int k = 0; k < 3; k++)
      for (int e = 0; e < 8; e++) begin
        pair_leave[k][e] = '0;
        if (e < 4) begin
          pair_leave[k][e] = {4'd0, leave[2 * k][e][7:4]};
          for (int m = 0; m < 4; m++)
            pair_leave[k][e] = pair_leave[k][e] | ({8{leave[2 * k][e][m]}} & leave[2 * k + 1][m]);
        end else begin
          pair_leave[k][e] = leave[2 * k + 1][e - 4];
        end
      end

  // chain over pairs, then the state inside each pair
  logic [7:0] pair_state [4];
  logic [7:0] state [8];

  always_comb begin
    pair_state[0] = 8'd1 << entry;
    for (int k = 0; k < 3; k++) begin
      pair_state[k + 1] = '0;
      for (int e = 0; e < 8; e++)
        pair_state[k + 1] = pair_state[k + 1] | ({8{pair_state[k][e]}} & pair_leave[k][e]);
    end
    for (int k = 0; k < 4; k++) begin
      state[2 * k] = pair_state[k];
      state[2 * k + 1] = {4'd0, pair_state[k][7:4]};
      for (int e = 0; e < 4; e++)
        state[2 * k + 1] = state[2 * k + 1] | ({8{pair_state[k][e]}} & leave[2 * k][e]);
    end
  end

  // start flags per block
  always_comb
    for (int b = 0; b < 8; b++)
      for (int x = 0; x < 4; x++) begin
        starts[4 * b + x] = 1'b0;
        for (int e = 0; e <= x; e++)
          starts[4 * b + x] = starts[4 * b + x] | (state[b][e] & reach[b][e][x]);
      end

  // start counts of each pair and of its first block, tabulated per entry beside the chain
  logic [2:0] block_total [8][4];
  logic [3:0] pair_total [4][8];

  always_comb begin
    logic [2:0] second;

    for (int b = 0; b < 8; b++)
      for (int e = 0; e < 4; e++)
        block_total[b][e] = 3'($countones(reach[b][e]));
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 8; e++) begin
        if (e < 4) begin
          second = '0;
          for (int m = 0; m < 4; m++)
            second = second | ({3{leave[2 * k][e][m]}} & block_total[2 * k + 1][m]);
          pair_total[k][e] = 4'(block_total[2 * k][e]) + 4'(second);
        end else begin
          pair_total[k][e] = 4'(block_total[2 * k + 1][e - 4]);
        end
      end
  end

  always_comb
    for (int k = 0; k < 4; k++) begin
      lead_counts[3 * k +: 3] = '0;
      pair_counts[4 * k +: 4] = '0;
      for (int e = 0; e < 8; e++) begin
        if (e < 4)
          lead_counts[3 * k +: 3] = lead_counts[3 * k +: 3] | ({3{pair_state[k][e]}} & block_total[2 * k][e]);
        pair_counts[4 * k +: 4] = pair_counts[4 * k +: 4] | ({4{pair_state[k][e]}} & pair_total[k][e]);
      end
    end

  // exit distance past the last two pairs for each entry into the third
  // The beat exit is selected from this table by the state entering the third pair, which keeps the carry-in
  // one pair step shorter to the carry and straddle registers.
  logic [2:0] last_exit [8];
  logic [2:0] back_exit [8];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      last_exit[e] = '0;
      if (e < 4) begin
        for (int m = 0; m < 8; m++)
          last_exit[e] = last_exit[e] | ({3{leave[6][e][m]}} & (m < 4 ? tables[18 * 7 + 3 * m +: 3] : 3'(m - 4)));
      end else begin
        last_exit[e] = tables[18 * 7 + 3 * (e - 4) +: 3];
      end
    end
    for (int e = 0; e < 8; e++) begin
      back_exit[e] = '0;
      for (int m = 0; m < 8; m++)
        back_exit[e] = back_exit[e] | ({3{pair_leave[2][e][m]}} & last_exit[m]);
    end
    exit_distance = '0;
    for (int e = 0; e < 8; e++)
      exit_distance = exit_distance | ({3{pair_state[2][e]}} & back_exit[e]);
  end

endmodule
