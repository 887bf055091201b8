module decoder_starts (
  input  logic [143:0] tables,
  input  logic [2:0] entry,
  output logic [31:0] starts,
  output logic [2:0] exit_distance,
  output logic [5:0] count
);

  // state: one-hot distance from a block's first byte to the next field start
  logic [7:0] state [9];
  logic [2:0] block_count [8];

  always_comb begin
    logic [11:0] exits;
    logic [5:0] follows;
    logic [3:0] reach [4];

    state[0] = 8'd1 << entry;
    starts = '0;
    for (int b = 0; b < 8; b++) begin
      exits = tables[18 * b +: 12];
      follows = tables[18 * b + 12 +: 6];
      reach[0] = {follows[2:0], 1'b1};
      reach[1] = {follows[4:3], 2'b10};
      reach[2] = {follows[5], 3'b100};
      reach[3] = 4'b1000;

      state[b + 1] = {4'd0, state[b][7:4]};
      block_count[b] = '0;
      for (int e = 0; e < 4; e++) begin
        for (int x = 0; x < 4; x++)
          starts[4 * b + x] = starts[4 * b + x] | (state[b][e] & reach[e][x]);
        state[b + 1] = state[b + 1] | ({8{state[b][e]}} & (8'd1 << exits[3 * e +: 3]));
        block_count[b] = block_count[b] | ({3{state[b][e]}} & 3'($countones(reach[e])));
      end
    end

    exit_distance = '0;
    for (int k = 0; k < 8; k++)
      if (state[8][k])
        exit_distance = exit_distance | 3'(k);
  end

  assign count = 6'(block_count[0]) + 6'(block_count[1]) + 6'(block_count[2]) + 6'(block_count[3])
               + 6'(block_count[4]) + 6'(block_count[5]) + 6'(block_count[6]) + 6'(block_count[7]);

endmodule
