module reset_sample (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // A single stage, so that rst is high from the first edge that samples the pin low. It may only gate
  // outputs that are sampled a whole period of clk later, which gives a sample taken during the pin's
  // fall that period to settle. Keep stops synthesis from merging it with a synchroniser's first stage.
  (* keep *)
  always_ff @(posedge clk) begin
    rst <= ~rst_n_in;
  end

endmodule
