module ack_summary import ack_pkg::*; (
  input  logic                       clk,

  input  logic                       sent_check,
  input  logic [WINDOW-1:0]          newly,
  input  logic [WINDOW-1:0]          lost,
  input  logic [15:0]                pending_groups,
  input  logic                       la_hit,
  input  logic                       la_recent,
  input  logic [7:0]                 base_pos,
  input  logic [15:0]                arrival,
  input  logic [15:0]                sent_time,

  // registered at the end of the stage
  output logic [4*7-1:0]             newly_parts,
  output logic [7:0]                 newly_largest,
  output logic [7:0]                 lost_first,
  output logic [LOST_MASK_BITS-1:0]  lost_mask,
  output logic                       loss_pending,
  output logic                       sample_valid,
  output logic                       sample_dropped,
  output logic [15:0]                rtt,
  output logic                       dropped
);

  // index of the lowest or highest set bit, as a tree of pairwise selects
  function automatic logic [7:0] set_index(input logic [WINDOW-1:0] bits, input logic highest);
    logic [WINDOW-1:0] any_bits;
    logic [WINDOW*8-1:0] index;
    logic [WINDOW-1:0] any_next;
    logic [WINDOW*8-1:0] index_next;
    any_bits = bits;
    index = '0;
    for (int level = 0; level < 8; level++) begin
      any_next = '0;
      index_next = '0;
      for (int g = 0; g < (WINDOW / 2 >> level); g++) begin
        logic take_high;
        take_high = highest ? any_bits[2*g+1] : !any_bits[2*g];
        any_next[g] = any_bits[2*g] || any_bits[2*g+1];
        index_next[8*g +: 8] = take_high ? (index[16*g+8 +: 8] | (8'd1 << level)) : index[16*g +: 8];
      end
      any_bits = any_next;
      index = index_next;
    end
    return index[7:0];
  endfunction

  logic [WINDOW-1:0] upper;

  always_comb begin
    for (int i = 0; i < WINDOW; i++)
      upper[i] = 8'(i) >= base_pos;
  end

  // largest newly acknowledged in window order
  logic [WINDOW-1:0] newly_wrapped;
  logic [7:0]        largest_position;

  assign newly_wrapped = newly & ~upper;
  assign largest_position = set_index(newly_wrapped != '0 ? newly_wrapped : newly, 1'b1);

  // first declared loss in window order
  logic [WINDOW-1:0]     lost_upper;
  logic [7:0]            first_position;
  logic [2*WINDOW-1:0]   lost_twice;

  assign lost_upper = lost & upper;
  assign first_position = set_index(lost_upper != '0 ? lost_upper : lost, 1'b0);
  assign lost_twice = {lost, lost};

  // newly acknowledged count in four parts, summed in the event stage
  logic [4*7-1:0] parts;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [6:0] count;
      count = '0;
      for (int i = 0; i < WINDOW / 4; i++)
        count = count + 7'(newly[q*(WINDOW/4) + i]);
      parts[q*7 +: 7] = count;
    end
  end

  // stage register
  always_ff @(posedge clk) begin
    newly_parts <= parts;
    newly_largest <= newly != '0 ? largest_position - base_pos : 8'd0;
    lost_first <= lost != '0 ? first_position - base_pos : 8'd0;
    lost_mask <= lost_twice[{1'b0, first_position} +: LOST_MASK_BITS];
    loss_pending <= pending_groups != 16'd0;
    sample_valid <= la_hit && la_recent;
    sample_dropped <= la_hit && !la_recent;
    rtt <= arrival - sent_time;
    dropped <= sent_check && newly != '0;
  end

endmodule
