module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta;

  // both edges pass through two flops, so assertion is seen one to two cycles late
  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    rst <= meta;
  end

endmodule
