module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta;

  // Both edges pass through two flops, so assertion is seen one to two cycles late. Several
  // synchronisers sample the same pin, and keep stops synthesis from merging them into one.
  (* keep *)
  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    rst <= meta;
  end

endmodule
