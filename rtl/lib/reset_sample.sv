module reset_sample (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // One flop, whose output is used in the cycle after the edge that samples the pin. That whole cycle
  // lets a metastable sample settle, since nothing reads it before the next edge.
  (* keep *)
  always_ff @(posedge clk) begin
    rst <= ~rst_n_in;
  end

endmodule
