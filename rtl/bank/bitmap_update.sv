module bitmap_update import ack_pkg::*; (
  input  logic                  clk,

  // masks and positions from the window stage
  input  logic                  clear_row,
  input  logic [WINDOW-1:0]     span_positions,
  input  logic                  passed_wrap,
  input  logic [4:0]            acked_enable,
  input  logic                  acked_full,
  input  logic                  zone_valid,
  input  logic                  zone_all,
  input  logic [7:0]            zone_end,
  input  logic [7:0]            base_pos,
  input  logic [WINDOW-1:0]     upper,
  input  logic                  chunk_enable,
  input  logic                  chunk_covered,
  input  logic [7:0]            chunk_lowest,
  input  logic                  chunk_lowest_late,
  input  logic [7:0]            chunk_run,
  input  logic                  chunk_run_late,
  input  logic                  chunk_run_past,
  input  logic                  set_valid,
  input  logic                  la_check,
  input  logic [15:0]           position_groups_above,
  input  logic [15:0]           position_group,
  input  logic [15:0]           position_members_above,
  input  logic [15:0]           position_member,

  // sent bitmap memory
  input  logic [WINDOW-1:0]     row_in,
  output logic [WINDOW-1:0]     row_out,

  // registered at the end of the stage
  output logic [WINDOW-1:0]     newly,
  output logic                  newly_wrapped,
  output logic [WINDOW-1:0]     lost,
  output logic [7:0]            lost_start,
  output logic [15:0]           pending_groups,
  output logic                  la_hit
);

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

  // masks from registers, ready before the row arrives
  logic [WINDOW-1:0] passed;
  logic [WINDOW-1:0] acked;
  logic [WINDOW-1:0] zone;
  logic [WINDOW-1:0] position_bit;
  logic [WINDOW-1:0] set_bit;
  logic [WINDOW-1:0] la_select;

  // The packet's position arrives decoded into groups of 16 and members, so that its
  // decode into every position is two gates from the registers.
  always_comb
    for (int i = 0; i < WINDOW; i++) begin
      passed[i] = upper[i] ^ passed_wrap
                ^ (position_groups_above[i / 16] || (position_group[i / 16] && position_members_above[i % 16]));
      position_bit[i] = position_group[i / 16] && position_member[i % 16];
    end

  always_comb
    for (int i = 0; i < WINDOW; i++)
      acked[i] = (span_positions[i] && passed[i] && acked_enable[i / 64]) || acked_full;
  assign zone = {WINDOW{zone_valid}} & ((upper ^ from_position(zone_end, 1'b1)
              ^ {WINDOW{base_pos > zone_end}}) | {WINDOW{zone_all}});
  assign set_bit = set_valid ? position_bit : '0;
  assign la_select = la_check ? position_bit : '0;

  // Chunk start, past the update's own ranges when they cover the frontier. The ranges
  // count only when LA lies in the window, which is what the mask enable says on an ACK.
  logic       covered;
  logic [7:0] chunk_start;
  logic       chunk_top;
  logic       chunk_valid;

  assign covered = chunk_covered && acked_enable[4];
  assign chunk_start = covered ? chunk_run : chunk_lowest;
  assign chunk_top = covered ? chunk_run_late : chunk_lowest_late;
  assign chunk_valid = chunk_enable && !(covered && chunk_run_past);

  // Loss chunk and the zone beyond it. A chunk that would pass offset 255 ends there
  // instead of wrapping to the base, so it is cut to the 22 positions below the base.
  // The chunk is taken from its start's threshold alone, each position against the one
  // 22 below it, so no adder or end compare follows the choice of the start.
  logic [WINDOW-1:0] start_from;
  logic [WINDOW-1:0] chunk_span;
  logic [WINDOW-1:0] below_base;

  assign start_from = from_position(chunk_start, 1'b0);

  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      if (p >= LOST_MASK_BITS)
        chunk_span[p] = start_from[p] && !start_from[p - LOST_MASK_BITS];
      else
        chunk_span[p] = start_from[p] || !start_from[p + WINDOW - LOST_MASK_BITS];
      if (p < WINDOW - LOST_MASK_BITS)
        below_base[p] = !upper[p] && upper[p + LOST_MASK_BITS];
      else
        below_base[p] = !upper[p] || upper[p - WINDOW + LOST_MASK_BITS];
    end
  end

  // The zone beyond the chunk only sets the pending flag. Its start and wrap are formed
  // for both candidates, and the candidate is chosen after them.
  logic [7:0] base_last;
  logic [7:0] lowest_beyond;
  logic [7:0] run_beyond;
  logic       lowest_beyond_wrap;
  logic       run_beyond_wrap;
  logic [7:0] beyond_start;
  logic       beyond_wrap;

  assign base_last = base_pos - 8'd1;
  assign lowest_beyond = chunk_lowest + 8'(LOST_MASK_BITS);
  assign run_beyond = chunk_run + 8'(LOST_MASK_BITS);
  assign lowest_beyond_wrap = lowest_beyond > base_last;
  assign run_beyond_wrap = run_beyond > base_last;
  assign beyond_start = covered ? run_beyond : lowest_beyond;
  assign beyond_wrap = covered ? run_beyond_wrap : lowest_beyond_wrap;

  logic [WINDOW-1:0] chunk;
  logic [WINDOW-1:0] beyond;

  assign chunk = {WINDOW{chunk_valid}} & zone & chunk_span & (below_base | {WINDOW{!chunk_top}});
  assign beyond = {WINDOW{chunk_valid && !chunk_top}} & zone
                & (from_position(beyond_start, 1'b0) ^ from_position(base_last, 1'b1) ^ {WINDOW{beyond_wrap}});

  logic [WINDOW-1:0] keep;
  logic [WINDOW-1:0] declared;
  logic [WINDOW-1:0] deferred;

  assign keep = {WINDOW{!clear_row}} & ~acked & ~chunk;
  assign declared = row_in & chunk & ~acked;
  assign deferred = row_in & beyond & ~acked;

  // Each written bit is its own read bit through one gate, because the row arrives late
  // in the cycle and every mask is decoded from registers during the access.
  assign row_out = (row_in & keep) | set_bit;

  // stage register
  always_ff @(posedge clk) begin
    newly <= row_in & acked;
    newly_wrapped <= |(row_in & acked & ~upper);
    lost <= declared;
    lost_start <= chunk_start;
    for (int g = 0; g < 16; g++)
      pending_groups[g] <= |deferred[g*16 +: 16];
    la_hit <= |(row_in & la_select);
  end

endmodule
