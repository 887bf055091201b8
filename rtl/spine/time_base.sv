module time_base (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] tick_cycles,
  output logic [15:0] now
);

  logic [19:0] prescale;
  logic [19:0] prescale_next;
  logic        tick;

  // a count of zero compares as one, and a count lowered below the prescaler ticks at once
  assign prescale_next = prescale + 20'd1;
  assign tick = prescale_next >= tick_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      now <= '0;
    end else if (tick) begin
      prescale <= '0;
      now <= now + 16'd1;
    end else begin
      prescale <= prescale_next;
    end
  end

endmodule
