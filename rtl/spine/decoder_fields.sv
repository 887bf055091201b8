module decoder_fields import ack_pkg::*; (
  input  logic [255:0] data,
  input  logic [32:0] starts,
  input  logic [11:0] lead_counts,
  input  logic [3:0] first_pair,
  input  logic [4:0] first_half,
  input  logic [4:0] three_pairs,
  input  logic [3:0] last_pair,
  input  logic [7*(2*RANGES+4)-1:0] targets,
  output logic [5:0] start_count,
  output logic [4*RANGES-1:0] codes,
  output logic [2*RANGES-1:0] saturates,
  output logic [32*RANGES-1:0] tails,
  output logic [1:0] straddle_code,
  output logic straddle_saturates
);

  localparam int SLOTS = 2 * RANGES;
  localparam int LOW = -3;
  localparam int KEYS = SLOTS + 4;

  // a + b == target modulo 128
  function automatic logic sum_matches(logic [6:0] a, logic [6:0] b, logic [6:0] target);
    return (a ^ b ^ target) == 7'((a & b | (a | b) & ~target) << 1);
  endfunction

  logic [7:0] bytes_in [32];
  logic [1:0] code [32];
  logic saturate [32];
  logic [KEYS-1:0] block_hot [9];
  logic [3:0] rank [33];
  logic [SLOTS:0] match [33];

  always_comb
    for (int p = 0; p < 32; p++) begin
      bytes_in[p] = data[8 * p +: 8];
      code[p] = bytes_in[p][7:6];
    end

  // bytes above the low 16 bits of a 4- or 8-byte field, clipped at the beat end
  always_comb
    for (int p = 0; p < 32; p++) begin
      saturate[p] = code[p][1] && bytes_in[p][5:0] != '0;
      for (int k = 1; k < 6; k++)
        if (p + k < 32 && (k == 1 || code[p][0]))
          saturate[p] = saturate[p] || bytes_in[p + k] != '0;
    end

  // key of each block's first byte, decoded over the keys a block can reach in this pass
  logic [2:0] lead_count [4];

  always_comb
    for (int k = 0; k < 4; k++)
      lead_count[k] = lead_counts[3 * k +: 3];

  // block keys meet the targets without forming their sums, by checking two addends against the carries each
  // target would need
  logic [6:0] addend [9][2];

  always_comb begin
    for (int b = 0; b < 9; b++)
      addend[b][1] = '0;
    addend[0][0] = '0;
    addend[1][0] = 7'(lead_count[0]);
    addend[2][0] = 7'(first_pair);
    addend[3][0] = 7'(first_pair);
    addend[3][1] = 7'(lead_count[1]);
    addend[4][0] = 7'(first_half);
    addend[5][0] = 7'(first_half);
    addend[5][1] = 7'(lead_count[2]);
    addend[6][0] = 7'(three_pairs);
    addend[7][0] = 7'(three_pairs);
    addend[7][1] = 7'(lead_count[3]);
    addend[8][0] = 7'(three_pairs);
    addend[8][1] = 7'(last_pair);
  end

  always_comb
    for (int b = 0; b < 9; b++)
      for (int v = 0; v < KEYS; v++)
        block_hot[b][v] = sum_matches(addend[b][0], addend[b][1], targets[7 * v +: 7]);

  assign start_count = 6'(three_pairs) + 6'(last_pair);

  // one-hot key match per start position, position 32 being the byte after the beat
  always_comb
    for (int q = 0; q <= 32; q++) begin
      rank[q] = 4'b0001;
      if (q < 32)
        for (int l = 0; l < 4; l++)
          rank[q][l] = 3'($countones(starts[4 * (q / 4) +: 4] & ((4'd1 << (q % 4)) - 4'd1))) == 3'(l);
      for (int k = 0; k <= SLOTS; k++) begin
        match[q][k] = 1'b0;
        for (int l = 0; l < 4; l++)
          if (l <= q % 4 && k - l - LOW >= 0)
            match[q][k] = match[q][k] | (rank[q][l] & block_hot[q / 4][k - l - LOW]);
        match[q][k] = match[q][k] & starts[q];
      end
    end

  // length code and saturation at the field start, last two bytes preceding the next start
  always_comb
    for (int j = 0; j < SLOTS; j++) begin
      codes[2 * j +: 2] = '0;
      saturates[j] = 1'b0;
      tails[16 * j +: 16] = '0;
      for (int p = 0; p < 32; p++) begin
        codes[2 * j +: 2] = codes[2 * j +: 2] | ({2{match[p][j]}} & code[p]);
        saturates[j] = saturates[j] | (match[p][j] & saturate[p]);
      end
      for (int q = 1; q <= 32; q++)
        tails[16 * j +: 16] = tails[16 * j +: 16]
                            | ({16{match[q][j + 1]}} & {q >= 2 ? bytes_in[(q + 30) % 32] : 8'd0, bytes_in[q - 1]});
    end

  // field that runs past the beat end
  always_comb begin
    straddle_code = '0;
    straddle_saturates = 1'b0;
    for (int p = 25; p < 32; p++)
      if (p + (1 << code[p]) > 32) begin
        straddle_code = straddle_code | ({2{starts[p]}} & code[p]);
        straddle_saturates = straddle_saturates | (starts[p] & saturate[p]);
      end
  end

endmodule
