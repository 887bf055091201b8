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
  // prefix OR. The zone starts at the base, so the first outstanding packet is the first
  // lost one whenever it lies in the zone, and the zone is applied after the scan.
  logic [WINDOW-1:0] remaining;
  logic [WINDOW-1:0] seen_upper;
  logic [WINDOW-1:0] seen_lower;
  logic              any_upper;
  logic [WINDOW-1:0] preceding;
  logic [WINDOW-1:0] earlier;

  assign remaining = row_in & ~acked;
  assign seen_upper = prefix_or(remaining & upper);
  assign seen_lower = prefix_or(remaining & ~upper);
  assign any_upper = seen_upper[WINDOW-1];

  // an outstanding packet one and SPAN positions back in window order
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      if (i >= 1)
        preceding[i] = upper[i] ? seen_upper[i - 1] : (any_upper || seen_lower[i - 1]);
      else
        preceding[i] = upper[i] ? 1'b0 : any_upper;
      if (i >= SPAN)
        earlier[i] = upper[i] ? seen_upper[i - SPAN] : (any_upper || seen_lower[i - SPAN]);
      else
        earlier[i] = upper[i] ? 1'b0 : seen_upper[i + WINDOW - SPAN];
    end
  end

  logic [WINDOW-1:0] declared;
  logic [WINDOW-1:0] deferred;
  logic [WINDOW-1:0] first_lost;

  assign declared = remaining & zone & ~earlier;
  assign deferred = remaining & zone & earlier;
  assign first_lost = remaining & zone & ~preceding;

  // merged row
  assign row_out = ({WINDOW{!clear_row}} & remaining & (earlier | ~zone)) | set_bit;

  // stage register
  always_ff @(posedge clk) begin
    newly <= row_in & acked;
    newly_wrapped <= |(row_in & acked & ~upper);
    lost <= declared;
    for (int g = 0; g < 16; g++) begin
      lost_group[g] <= |first_lost[g*16 +: 16];
      pending_groups[g] <= |deferred[g*16 +: 16];
    end
    for (int m = 0; m < 16; m++) begin
      logic member_hit;
      member_hit = 1'b0;
      for (int g = 0; g < 16; g++)
        member_hit = member_hit | first_lost[g*16 + m];
      lost_member[m] <= member_hit;
    end
    la_hit <= |(row_in & la_select);
  end

endmodule
