module clock_mux (
  input  logic clk,
  input  logic divided,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  // kit cells keep the output pin name fixed for the generated clock
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided),
    .B2 (functional),
    .Y  (clk_out)
  );

endmodule
