module frontier_encoder import ack_pkg::*; (
  input  logic               clk,
  input  logic               rst,

  // bitmap row write at the end of the merge stage
  input  logic               write_valid,
  input  logic [7:0]         base_next,
  input  logic [WINDOW-1:0]  row_data,

  // Lowest outstanding packet of the written row, one cycle after the write, as a one-hot
  // group and member. Both candidates are given with the choice between them, so that
  // the chunk-start compares can run on each before the base group's test ends.
  output logic               valid,
  output logic               none,
  output logic               base_upper,
  output logic [15:0]        base_group,
  output logic [15:0]        base_member,
  output logic [15:0]        other_group,
  output logic [15:0]        other_member
);

  // lowest set bit of 16 as a one-hot
  function automatic logic [15:0] lowest_one_hot(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int k = 1; k < 16; k++)
      below[k] = below[k-1] | bits[k-1];
    return bits & ~below;
  endfunction

  // The base is decoded while the row is merged, because the search that follows feeds
  // the next update's chunk start in the same cycle.
  logic [15:0] next_member_from_base;
  logic [15:0] next_base_group;
  logic [15:0] next_above_base;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      next_member_from_base[k] = 4'(k) >= base_next[3:0];
      next_base_group[k] = 4'(k) == base_next[7:4];
      next_above_base[k] = 4'(k) > base_next[7:4];
    end
  end

  // written row
  logic [WINDOW-1:0] row;
  logic [15:0]       member_from_base;
  logic [15:0]       above_base;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else
      valid <= write_valid;
    row <= row_data;
    member_from_base <= next_member_from_base;
    base_group <= next_base_group;
    above_base <= next_above_base;
  end

  // The search stays in the base group when it holds a packet at or above the base. Else
  // it takes the first group above the base, or failing that the first group from the
  // bottom, where the base group may count whole. Both are searched side by side, and the
  // base group's own test only chooses between them.
  logic [15:0] base_row;
  logic [15:0] base_from;

  always_comb begin
    base_row = '0;
    for (int g = 0; g < 16; g++)
      base_row = base_row | (row[g*16 +: 16] & {16{base_group[g]}});
  end

  assign base_from = base_row & member_from_base;
  assign base_upper = base_from != 16'd0;

  logic [15:0] group_any;
  logic [15:0] groups_above;
  logic [15:0] groups_below;

  always_comb begin
    for (int g = 0; g < 16; g++)
      group_any[g] = row[g*16 +: 16] != 16'd0;
  end

  assign groups_above = above_base & group_any;
  assign groups_below = ~above_base & group_any;
  assign other_group = groups_above != 16'd0 ? lowest_one_hot(groups_above) : lowest_one_hot(groups_below);

  // No signal holds the first member of each group, because its bit 0 is a row bit and
  // synthesis would name that row flop after it.
  always_comb begin
    other_member = '0;
    for (int g = 0; g < 16; g++)
      other_member = other_member | (lowest_one_hot(row[g*16 +: 16]) & {16{other_group[g]}});
  end

  assign base_member = lowest_one_hot(base_from);

  assign none = group_any == '0;

endmodule
