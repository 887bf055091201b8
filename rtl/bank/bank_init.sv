module bank_init (
  input  logic       clk,
  input  logic       rst,
  output logic       active,
  output logic [6:0] row,
  output logic       ready
);

  // the window memory has 128 rows; the 64-row memories take the first half
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b1;
      row <= 7'd0;
      ready <= 1'b0;
    end else if (active) begin
      row <= row + 7'd1;
      if (row == 7'd127) begin
        active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

endmodule
