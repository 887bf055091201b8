module bitmap_update import ack_pkg::*; (
  input  logic                  clk,

  // masks from the window stage
  input  logic                  clear_row,
  input  logic [RANGES-1:0]     range_valid,
  input  logic [RANGES*8-1:0]   range_lo,
  input  logic [RANGES*8-1:0]   range_hi,
  input  logic                  zone_valid,
  input  logic [7:0]            zone_hi,
  input  logic [7:0]            base_pos,
  input  logic                  set_valid,
  input  logic                  la_check,
  input  logic [7:0]            position,

  // sent bitmap memory
  input  logic [WINDOW-1:0]     row_in,
  output logic [WINDOW-1:0]     row_out,

  // registered at the end of the stage
  output logic [WINDOW-1:0]     newly,
  output logic [WINDOW-1:0]     lost,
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

  // positions lo to hi, wrapping past 255
  function automatic logic [WINDOW-1:0] circular(input logic [7:0] lo, input logic [7:0] hi);
    return from_position(lo, 1'b0) ^ from_position(hi, 1'b1) ^ {WINDOW{lo > hi}};
  endfunction

  function automatic logic [WINDOW-1:0] prefix_or(input logic [WINDOW-1:0] bits);
    logic [WINDOW-1:0] result;
    result = bits;
    for (int distance = 1; distance < WINDOW; distance = distance * 2)
      result = result | (result << distance);
    return result;
  endfunction

  // masks from registers, ready before the row arrives
  logic [WINDOW-1:0] acked;
  logic [WINDOW-1:0] zone;
  logic [WINDOW-1:0] upper;
  logic [WINDOW-1:0] keep;
  logic [WINDOW-1:0] candidate_upper;
  logic [WINDOW-1:0] candidate_lower;
  logic [WINDOW-1:0] position_bit;
  logic [WINDOW-1:0] set_bit;
  logic [WINDOW-1:0] la_select;

  always_comb begin
    acked = '0;
    for (int r = 0; r < RANGES; r++)
      if (range_valid[r])
        acked = acked | circular(range_lo[r*8 +: 8], range_hi[r*8 +: 8]);
  end

  assign zone = zone_valid ? circular(base_pos, zone_hi) : '0;
  assign upper = from_position(base_pos, 1'b0);
  assign keep = clear_row ? '0 : ~acked;
  assign candidate_upper = keep & zone & upper;
  assign candidate_lower = keep & zone & ~upper;
  assign position_bit = WINDOW'(1) << position;
  assign set_bit = set_valid ? position_bit : '0;
  assign la_select = la_check ? position_bit : '0;

  // Loss scan in window order. The zone is split at the base position, so the part at or
  // above it comes first and the wrapped part below it second, and each gets its own prefix OR.
  logic [WINDOW-1:0] found_upper;
  logic [WINDOW-1:0] found_lower;
  logic [WINDOW-1:0] seen_upper;
  logic [WINDOW-1:0] seen_lower;
  logic              any_upper;
  logic [WINDOW-1:0] earlier;

  assign found_upper = row_in & candidate_upper;
  assign found_lower = row_in & candidate_lower;
  assign seen_upper = prefix_or(found_upper);
  assign seen_lower = prefix_or(found_lower);
  assign any_upper = seen_upper[WINDOW-1];

  // a lost packet at least SPAN after the first one in window order
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      if (i >= SPAN)
        earlier[i] = upper[i] ? seen_upper[i - SPAN] : (any_upper || seen_lower[i - SPAN]);
      else
        earlier[i] = upper[i] ? 1'b0 : seen_upper[i + WINDOW - SPAN];
    end
  end

  logic [WINDOW-1:0] found;
  logic [WINDOW-1:0] declared;
  logic [WINDOW-1:0] deferred;

  assign found = found_upper | found_lower;
  assign declared = found & ~earlier;
  assign deferred = found & earlier;

  // merged row
  assign row_out = (row_in & keep & ~declared) | set_bit;

  // stage register
  always_ff @(posedge clk) begin
    newly <= row_in & acked;
    lost <= declared;
    for (int g = 0; g < 16; g++)
      pending_groups[g] <= |deferred[g*16 +: 16];
    la_hit <= |(row_in & la_select);
  end

endmodule
