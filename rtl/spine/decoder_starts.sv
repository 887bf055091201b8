module decoder_starts (
  input  logic [143:0] tables,
  input  logic [2:0] entry,
  output logic [31:0] starts,
  output logic [2:0] exit_distance,
  output logic [23:0] block_counts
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
  logic [7:0] pair_leave [4][8];

  always_comb
    for (int k = 0; k < 4; k++)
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
  logic [7:0] pair_state [5];
  logic [7:0] state [8];

  always_comb begin
    pair_state[0] = 8'd1 << entry;
    for (int k = 0; k < 4; k++) begin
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

  // start flags and start count per block
  always_comb
    for (int b = 0; b < 8; b++) begin
      block_counts[3 * b +: 3] = '0;
      for (int x = 0; x < 4; x++) begin
        starts[4 * b + x] = 1'b0;
        for (int e = 0; e <= x; e++)
          starts[4 * b + x] = starts[4 * b + x] | (state[b][e] & reach[b][e][x]);
      end
      for (int e = 0; e < 4; e++)
        block_counts[3 * b +: 3] = block_counts[3 * b +: 3] | ({3{state[b][e]}} & 3'($countones(reach[b][e])));
    end

  always_comb begin
    exit_distance = '0;
    for (int d = 0; d < 8; d++)
      if (pair_state[4][d])
        exit_distance = exit_distance | 3'(d);
  end

endmodule
