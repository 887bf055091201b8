module decoder_delay (
  input  logic [30:0] delay,
  input  logic delay_large,
  input  logic [4:0] exponent,
  input  logic [3:0] tick_shift,
  output logic [15:0] scaled
);

  logic signed [6:0] shift;
  logic [4:0] amount;
  logic [45:0] shifted;

  // floor(delay * 2^shift), taken from delay * 2^15 shifted right by 15 - shift
  assign shift = $signed({2'd0, exponent}) - $signed({3'd0, tick_shift});
  assign amount = 5'(7'sd15 - shift);
  assign shifted = {delay, 15'd0} >> amount;

  always_comb begin
    if (delay_large || (shift > 7'sd15 && delay != '0) || (shift <= 7'sd15 && shifted[45:16] != '0))
      scaled = 16'hFFFF;
    else if (shift > 7'sd15)
      scaled = '0;
    else
      scaled = shifted[15:0];
  end

endmodule
