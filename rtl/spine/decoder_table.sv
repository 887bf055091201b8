module decoder_table (
  input  logic [7:0] codes,
  output logic [11:0] exits,
  output logic [5:0] follows
);

  // field starts reachable inside one 4-byte block from each entry byte
  logic [3:0] reach [4];

  always_comb begin
    logic hit;

    exits = '0;
    for (int e = 0; e < 4; e++) begin
      reach[e] = 4'b0001 << e;
      for (int x = 0; x < 4; x++)
        for (int k = 0; k < 4; k++) begin
          hit = reach[e][x] && codes[2 * x +: 2] == 2'(k);
          if (x + (1 << k) < 4)
            reach[e][x + (1 << k)] = reach[e][x + (1 << k)] | hit;
          else if (hit)
            exits[3 * e +: 3] = exits[3 * e +: 3] | 3'(x + (1 << k) - 4);
        end
    end
  end

  assign follows = {reach[2][3], reach[1][3:2], reach[0][3:1]};

endmodule
