module decoder_table (
  input  logic [7:0] codes,
  input  logic [3:0] in_frame,
  output logic [11:0] exits,
  output logic [5:0] follows
);

  // field starts reachable in_frame one 4-byte block from each entry byte
  logic [3:0] reach [4];
  logic [2:0] exit_distance [4];

  always_comb begin
    logic hit;

    for (int e = 0; e < 4; e++) begin
      reach[e] = 4'b0001 << e;
      exit_distance[e] = '0;
      for (int x = 0; x < 4; x++)
        for (int k = 0; k < 4; k++) begin
          hit = reach[e][x] && codes[2 * x +: 2] == 2'(k);
          if (x + (1 << k) < 4)
            reach[e][x + (1 << k)] = reach[e][x + (1 << k)] | hit;
          else if (hit)
            exit_distance[e] = exit_distance[e] | 3'(x + (1 << k) - 4);
        end
    end
  end

  // bytes past the frame end parse as 1-byte fields, so every byte from the first start past the end is a start
  // and the block is left at distance 0. The end is applied after the walk to keep the byte count off its path.
  logic [3:0] cut [4];
  logic [3:0] landed;

  always_comb
    for (int e = 0; e < 4; e++) begin
      landed[e] = 1'b0;
      for (int x = 0; x < 4; x++) begin
        cut[e][x] = reach[e][x] | landed[e];
        landed[e] = landed[e] | (reach[e][x] & !in_frame[x]);
      end
      exits[3 * e +: 3] = landed[e] ? 3'd0 : exit_distance[e];
    end

  assign follows = {cut[2][3], cut[1][3:2], cut[0][3:1]};

endmodule
