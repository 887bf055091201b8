module send_times import ack_pkg::*; (
  input  logic               clk,
  input  logic               clear_row,
  input  logic               write_valid,
  input  logic [3:0]         index,
  input  logic [15:0]        time_stamp,

  input  logic [WINDOW-1:0]  row_in,
  output logic [WINDOW-1:0]  row_out,

  output logic [15:0]        entry
);

  always_comb begin
    for (int j = 0; j < RECENT; j++) begin
      if (clear_row)
        row_out[16*j +: 16] = 16'd0;
      else if (write_valid && index == 4'(j))
        row_out[16*j +: 16] = time_stamp;
      else
        row_out[16*j +: 16] = row_in[16*j +: 16];
    end
  end

  always_ff @(posedge clk)
    entry <= row_in[16*index +: 16];

endmodule
