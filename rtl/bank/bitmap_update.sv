module bitmap_update import ack_pkg::*; (
  input  logic                  clk,

  // masks and positions from the window stage
  input  logic                  clear_row,
  input  logic [WINDOW-1:0]     acked_mask,
  input  logic                  acked_enable,
  input  logic                  acked_full,
  input  logic                  zone_valid,
  input  logic                  zone_all,
  input  logic [7:0]            zone_end,
  input  logic [7:0]            base_pos,
  input  logic [WINDOW-1:0]     upper,
  input  logic                  set_valid,
  input  logic                  la_check,
  input  logic [7:0]            position,

  // sent bitmap memory
  input  logic [WINDOW-1:0]     row_in,
  output logic [WINDOW-1:0]     row_out,

  // registered at the end of the stage
  output logic [WINDOW-1:0]     newly,
  output logic                  newly_wrapped,
  output logic [WINDOW-1:0]     lost,
  output logic [15:0]           lost_group,
  output logic [15:0]           lost_member,
  output logic [15:0]           pending_groups,
  output logic                  la_hit
);

  localparam int SPAN = LOST_MASK_BITS;

  // positions at or above (or strictly above) a position
  function automatic logic [WINDOW-1:0] from_position(input logic [7:0] start, input logic strict);
    logic [15:0] group_above;
    logic [15:0] group_at;
    logic [15:0] member;
    logic [WINDOW-1:0] result;
    for (int g = 0; g < 16; g++) begin
      group_above[g] = 4'(g) > start[7:4];
      group_at[g] = 4'(g) == start[7:4];
      member[g] = strict ? 4'(g) > start[3:0] : 4'(g) >= start[3:0];
    end
    for (int i = 0; i < WINDOW; i++)
      result[i] = group_above[i / 16] || (group_at[i / 16] && member[i % 16]);
    return result;
  endfunction

  // inclusive prefix OR as a Sklansky tree, so every output is eight OR levels from the row
  function automatic logic [WINDOW-1:0] prefix_or(input logic [WINDOW-1:0] bits);
    logic [WINDOW-1:0] result;
    result = bits;
    for (int level = 0; level < $clog2(WINDOW); level++)
      for (int i = 0; i < WINDOW; i++)
        if (((i >> level) & 1) == 1)
          result[i] = result[i] | result[((i >> level) << level) - 1];
    return result;
  endfunction

  // lowest set bit of 16 as a one-hot
  function automatic logic [15:0] lowest_one_hot(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int k = 1; k < 16; k++)
      below[k] = below[k-1] | bits[k-1];
    return bits & ~below;
  endfunction

  // masks from registers, ready before the row arrives
  logic [WINDOW-1:0] acked;

  assign acked = (acked_mask & {WINDOW{acked_enable}}) | {WINDOW{acked_full}};
  logic [WINDOW-1:0] zone;
  logic [WINDOW-1:0] position_bit;
  logic [WINDOW-1:0] set_bit;
  logic [WINDOW-1:0] la_select;

  assign zone = {WINDOW{zone_valid}} & ((upper ^ from_position(zone_end, 1'b1)
              ^ {WINDOW{base_pos > zone_end}}) | {WINDOW{zone_all}});
  assign position_bit = WINDOW'(1) << position;
  assign set_bit = set_valid ? position_bit : '0;
  assign la_select = la_check ? position_bit : '0;

  // Outstanding packets in window order. The row is split at the base position, so the part
  // at or above it comes first and the wrapped part below it second, and each gets its own
  // prefix OR.
  logic [WINDOW-1:0] remaining;
  logic [WINDOW-1:0] remaining_upper;
  logic [WINDOW-1:0] remaining_lower;
  logic [WINDOW-1:0] seen_upper;
  logic [WINDOW-1:0] seen_lower;
  logic              any_upper;
  logic [WINDOW-1:0] earlier;

  assign remaining = row_in & ~acked;
  assign remaining_upper = remaining & upper;
  assign remaining_lower = remaining & ~upper;
  assign seen_upper = prefix_or(remaining_upper);
  assign seen_lower = prefix_or(remaining_lower);

  // an outstanding packet SPAN positions back in window order
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      if (i >= SPAN)
        earlier[i] = upper[i] ? seen_upper[i - SPAN] : (any_upper || seen_lower[i - SPAN]);
      else
        earlier[i] = upper[i] ? 1'b0 : seen_upper[i + WINDOW - SPAN];
    end
  end

  logic [WINDOW-1:0] declared;
  logic [WINDOW-1:0] deferred;

  assign declared = remaining & zone & ~earlier;
  assign deferred = remaining & zone & earlier;

  // The zone starts at the base, so the first outstanding packet is the first lost one
  // whenever it lies in the zone. It is found as a group and a member within the group,
  // each half of the row on its own, because a search through the 256-bit prefix OR was
  // the longest path from the memory.
  logic [15:0] group_upper;
  logic [15:0] group_lower;
  logic [15:0] first_group_upper;
  logic [15:0] first_group_lower;
  logic [15:0] member_upper [16];
  logic [15:0] member_lower [16];
  logic [15:0] zone_upper;
  logic [15:0] zone_lower;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_upper[g] = |remaining_upper[g*16 +: 16];
      group_lower[g] = |remaining_lower[g*16 +: 16];
      member_upper[g] = lowest_one_hot(remaining_upper[g*16 +: 16]);
      member_lower[g] = lowest_one_hot(remaining_lower[g*16 +: 16]);
      zone_upper[g] = |(member_upper[g] & zone[g*16 +: 16]);
      zone_lower[g] = |(member_lower[g] & zone[g*16 +: 16]);
    end
  end

  assign any_upper = group_upper != 16'd0;
  assign first_group_upper = lowest_one_hot(group_upper);
  assign first_group_lower = lowest_one_hot(group_lower);

  logic [15:0] first_member_upper;
  logic [15:0] first_member_lower;
  logic        first_in_zone_upper;
  logic        first_in_zone_lower;
  logic        first_in_zone;
  logic [15:0] first_group;
  logic [15:0] first_member;

  always_comb begin
    first_member_upper = '0;
    first_member_lower = '0;
    for (int g = 0; g < 16; g++) begin
      first_member_upper = first_member_upper | (member_upper[g] & {16{first_group_upper[g]}});
      first_member_lower = first_member_lower | (member_lower[g] & {16{first_group_lower[g]}});
    end
  end

  assign first_in_zone_upper = |(first_group_upper & zone_upper);
  assign first_in_zone_lower = |(first_group_lower & zone_lower);
  assign first_in_zone = any_upper ? first_in_zone_upper : first_in_zone_lower;
  assign first_group = (any_upper ? first_group_upper : first_group_lower) & {16{first_in_zone}};
  assign first_member = (any_upper ? first_member_upper : first_member_lower) & {16{first_in_zone}};

  // merged row
  assign row_out = ({WINDOW{!clear_row}} & remaining & (earlier | ~zone)) | set_bit;

  // stage register
  always_ff @(posedge clk) begin
    newly <= row_in & acked;
    newly_wrapped <= |(row_in & acked & ~upper);
    lost <= declared;
    lost_group <= first_group;
    lost_member <= first_member;
    for (int g = 0; g < 16; g++)
      pending_groups[g] <= |deferred[g*16 +: 16];
    la_hit <= |(row_in & la_select);
  end

endmodule
