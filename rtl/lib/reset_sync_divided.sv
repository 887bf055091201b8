module reset_sync_divided (
  input  logic clk,
  input  logic clk_divided,
  input  logic sample,
  input  logic rst_n_in,
  output logic rst
);

  logic meta;

  // The first stage runs on the core clock and samples the pin at the core edges that are not edges of
  // the divided clock, where sample is high, so that it holds still whenever the second stage samples
  // it, in simulation as in the layout. Keep stops synthesis from merging the first stage with those of
  // the other synchronisers on the same pin.
  (* keep *)
  always_ff @(posedge clk) begin
    if (sample) begin
      meta <= ~rst_n_in;
    end
  end

  (* keep *)
  always_ff @(posedge clk_divided) begin
    rst <= meta;
  end

endmodule
