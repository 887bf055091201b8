module bank_feed
  import ack_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         grant,
  input  logic [UP_BITS-1:0] record [3],
  output logic               up_valid,
  output logic [UP_BITS-1:0] up_data
);

  logic [UP_BITS-1:0] selected;

  // one-hot and-or select
  always_comb begin
    selected = '0;
    for (int s = 0; s < 3; s++) begin
      selected = selected | (record[s] & {UP_BITS{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= grant != 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    up_data <= selected;
  end

endmodule
