// bad case: phase toggles on its own, so a divider that reset never clears keeps whatever phase it came up with
module clock_divider (
  input  logic clk,
  input  logic rst,
  output logic divided,
  output logic phase
);

  logic rst_previous;
  logic running;

  // Clear only in the first cycle of a core reset and keep toggling through it, so clk_axi never stops.
  // The clear holds phase low for one cycle and leaves divided to follow it, so an edge that axi_phase
  // has already announced still comes, and the clk_axi period around the clear grows by one core cycle
  // at most. The clear is the else branch, so an unknown reset history in simulation still clears phase.
  assign running = !rst || rst_previous;

  always_ff @(posedge clk) begin
    rst_previous <= rst;
  end

  // phase is high in the core cycle that ends at a rising edge of divided. divided follows phase
  // one cycle later, so the two agree from any power-up state, even one that the clear never
  // reaches. The data path runs from phase into the divider and not out of it, because the
  // divider is clocked early and a path from it to a flop on the spine's tree needed 400 ps of
  // hold buffers on the clock itself.
  always_ff @(posedge clk) begin
    divided <= !divided;
    if (running) begin
      phase <= !phase;
    end else begin
      phase <= 1'b0;
    end
  end

endmodule
