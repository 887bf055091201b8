module loss_frontier import ack_pkg::*; (
  input  logic                    clk,
  input  logic                    rst,

  // row of the update in the input register
  input  logic [5:0]              in_row,

  // same update one stage later, with its window base as read
  input  logic [5:0]              row,
  input  logic [7:0]              la_position,
  input  logic [7:0]              base_pos,
  input  logic [RANGES-1:0]       span_valid,
  input  logic [RANGES*8-1:0]     span_lo,
  input  logic [RANGES*8-1:0]     span_hi,
  input  logic [RANGES*8-1:0]     span_below_lo,
  input  logic [RANGES*8-1:0]     span_below_hi,

  // bitmap row written at the end of the merge stage, and its row one stage later
  input  logic                    write_valid,
  input  logic [7:0]              base_next,
  input  logic [WINDOW-1:0]       written_row,
  input  logic [5:0]              frontier_row,

  // chunk-start candidates, registered at the end of the window stage
  output logic                    chunk_none,
  output logic                    chunk_covered,
  output logic [7:0]              chunk_lowest,
  output logic                    chunk_lowest_late,
  output logic [7:0]              chunk_run,
  output logic                    chunk_run_late,
  output logic                    chunk_run_past
);

  // index of a one-hot group of 16
  function automatic logic [3:0] one_hot_index(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int k = 0; k < 16; k++)
      index = index | (bits[k] ? 4'(k) : 4'd0);
    return index;
  endfunction

  // Compares of a position given as a one-hot group and member, so a forwarded frontier
  // needs no index encoding and no carry chain.
  function automatic logic at_least(input logic [15:0] group, input logic [15:0] member, input logic [7:0] bound);
    logic [15:0] groups_above;
    logic [15:0] members_from;
    for (int k = 0; k < 16; k++) begin
      groups_above[k] = 4'(k) > bound[7:4];
      members_from[k] = 4'(k) >= bound[3:0];
    end
    return (group & groups_above) != '0 || (group[bound[7:4]] && (member & members_from) != '0);
  endfunction

  function automatic logic at_most(input logic [15:0] group, input logic [15:0] member, input logic [7:0] bound);
    logic [15:0] groups_below;
    logic [15:0] members_to;
    for (int k = 0; k < 16; k++) begin
      groups_below[k] = 4'(k) < bound[7:4];
      members_to[k] = 4'(k) <= bound[3:0];
    end
    return (group & groups_below) != '0 || (group[bound[7:4]] && (member & members_to) != '0);
  endfunction

  function automatic logic one_hot_member(input logic [15:0] group, input logic [15:0] member,
                                          input logic [7:0] lo, input logic [7:0] hi);
    if (lo <= hi)
      return at_least(group, member, lo) && at_most(group, member, hi);
    else
      return at_least(group, member, lo) || at_most(group, member, hi);
  endfunction

  // position in [lo, hi], wrapping past 255
  function automatic logic circular_member(input logic [7:0] position, input logic [7:0] lo, input logic [7:0] hi);
    return lo <= hi ? (position >= lo && position <= hi) : (position >= lo || position <= hi);
  endfunction

  // Loss frontier per row, the position of its lowest outstanding packet. The encoder's
  // result is registered and written to its entry a cycle later, so the search drives only
  // the chunk-start compares. An update two cycles behind on the same row takes the value
  // from the encoder, and one three cycles behind from the registered result.
  logic        frontier_valid;
  logic        frontier_none;
  logic        frontier_in_base;
  logic [15:0] base_group;
  logic [15:0] base_member;
  logic [15:0] other_group;
  logic [15:0] other_member;
  logic [7:0]  frontier_position;

  frontier_encoder u_encoder (
    .clk         (clk),
    .rst         (rst),
    .write_valid (write_valid),
    .base_next   (base_next),
    .row_data    (written_row),
    .valid        (frontier_valid),
    .none         (frontier_none),
    .base_upper   (frontier_in_base),
    .base_group   (base_group),
    .base_member  (base_member),
    .other_group  (other_group),
    .other_member (other_member)
  );

  assign frontier_position = frontier_in_base ? {one_hot_index(base_group), one_hot_index(base_member)}
                                              : {one_hot_index(other_group), one_hot_index(other_member)};

  logic       settled_valid;
  logic [5:0] settled_row;
  logic       settled_none;
  logic [7:0] settled_position;

  always_ff @(posedge clk) begin
    if (rst)
      settled_valid <= 1'b0;
    else
      settled_valid <= frontier_valid;
    settled_row <= frontier_row;
    settled_none <= frontier_none;
    settled_position <= frontier_position;
  end

  logic [63:0][7:0] frontier_positions;
  logic [63:0]      frontier_empty;

  always_ff @(posedge clk) begin
    if (rst)
      frontier_empty <= '1;
    else if (settled_valid)
      frontier_empty[settled_row] <= settled_none;
    if (settled_valid)
      frontier_positions[settled_row] <= settled_position;
  end

  // The entry is read a stage early, so the 64:1 select stays out of the window stage.
  // A write landing at that same edge is taken from the registered result.
  logic       stored_none;
  logic [7:0] stored_position;

  always_ff @(posedge clk) begin
    if (settled_valid && settled_row == in_row) begin
      stored_none <= settled_none;
      stored_position <= settled_position;
    end else begin
      stored_none <= frontier_empty[in_row];
      stored_position <= frontier_empty[in_row] ? 8'd0 : frontier_positions[in_row];
    end
  end

  logic        frontier_forward;
  logic        settled_forward;
  logic        earlier_none;
  logic [7:0]  earlier_position;
  logic        lowest_none;
  logic [7:0]  lowest_position;

  assign frontier_forward = frontier_valid && frontier_row == row;
  assign settled_forward = settled_valid && settled_row == row;
  assign earlier_none = settled_forward ? settled_none : stored_none;
  assign earlier_position = settled_forward ? settled_position : stored_position;
  assign lowest_none = frontier_forward ? frontier_none : earlier_none;
  assign lowest_position = frontier_forward ? frontier_position : earlier_position;

  // Runs of ranges, from registers alone. Distances are taken below LA, where a range
  // never aliases. Starting from the top of range r, the packet above is looked up in
  // every range until it is acknowledged by none, so overlapping or touching ranges
  // still give the first unacknowledged packet.
  logic [RANGES*8-1:0] run_end;

  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      logic [7:0] top;

      top = span_below_hi[r*8 +: 8];
      for (int step = 1; step < RANGES; step++)
        for (int k = 0; k < RANGES; k++)
          if (span_valid[k] && top != 8'd0 && span_below_hi[k*8 +: 8] < top
              && top - 8'd1 <= span_below_lo[k*8 +: 8])
            top = span_below_hi[k*8 +: 8];
      run_end[r*8 +: 8] = la_position + 8'd1 - top;
    end
  end

  // Chunk start. Every test is a position compare against registers or against one
  // value taken from the window read, so a forwarded frontier meets a single compare.
  // A packet is acknowledged when its position lies in a range and in [base, LA]. Both
  // are intervals within [LA - 255, LA], where positions do not alias.
  logic [7:0]        late_first;
  logic [7:0]        late_last;
  logic [RANGES-1:0] run_past;
  logic [RANGES-1:0] run_late;

  assign late_first = base_pos - 8'(LOST_MASK_BITS);
  assign late_last = base_pos - 8'd1;

  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      run_past[r] = run_end[r*8 +: 8] == base_pos;
      run_late[r] = circular_member(run_end[r*8 +: 8], late_first, late_last);
    end
  end

  // Each candidate of the frontier is tested on its own and the tests are chosen after,
  // the base group's candidate or the other by the encoder, the encoder or a registered
  // value by the forward.
  function automatic logic [RANGES+1:0] chunk_tests(input logic [15:0] group, input logic [15:0] member,
                                                    input logic [7:0] base, input logic [7:0] la,
                                                    input logic [7:0] first, input logic [7:0] last,
                                                    input logic [RANGES-1:0] valid,
                                                    input logic [RANGES*8-1:0] lo, input logic [RANGES*8-1:0] hi);
    logic [RANGES+1:0] result;
    result[0] = one_hot_member(group, member, base, la);
    result[1] = one_hot_member(group, member, first, last);
    for (int r = 0; r < RANGES; r++)
      result[r+2] = valid[r] && one_hot_member(group, member, lo[r*8 +: 8], hi[r*8 +: 8]);
    return result;
  endfunction

  logic [RANGES+1:0] base_tests;
  logic [RANGES+1:0] other_tests;
  logic [RANGES+1:0] earlier_tests;
  logic [RANGES+1:0] lowest_tests;
  logic              lowest_reached;
  logic              lowest_late;
  logic [RANGES-1:0] lowest_covered;

  assign base_tests = chunk_tests(base_group, base_member, base_pos, la_position, late_first, late_last,
                                  span_valid, span_lo, span_hi);
  assign other_tests = chunk_tests(other_group, other_member, base_pos, la_position, late_first, late_last,
                                   span_valid, span_lo, span_hi);
  assign earlier_tests = chunk_tests(16'(1) << earlier_position[7:4], 16'(1) << earlier_position[3:0],
                                     base_pos, la_position, late_first, late_last, span_valid, span_lo, span_hi);
  assign lowest_tests = !frontier_forward ? earlier_tests : frontier_in_base ? base_tests : other_tests;
  assign lowest_reached = lowest_tests[0];
  assign lowest_late = lowest_tests[1];
  assign lowest_covered = lowest_tests[RANGES+1:2];

  // Both candidates are registered. The test that LA lies in the window ends a 32-bit
  // compare, so the choice between them is left to the merge stage, where it arrives
  // as the acknowledged-mask enable. The covering range is picked by an and-or of run
  // ends formed beforehand, so no subtraction follows the frontier.
  logic [RANGES-1:0] covering_first;
  logic [7:0]        covering_end;
  logic              covering_past;
  logic              covering_late;

  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      covering_first[r] = lowest_covered[r];
      for (int k = 0; k < r; k++)
        covering_first[r] = covering_first[r] && !lowest_covered[k];
    end
  end

  always_comb begin
    covering_end = '0;
    covering_past = 1'b0;
    covering_late = 1'b0;
    for (int r = 0; r < RANGES; r++) begin
      covering_end = covering_end | (run_end[r*8 +: 8] & {8{covering_first[r]}});
      covering_past = covering_past || (run_past[r] && covering_first[r]);
      covering_late = covering_late || (run_late[r] && covering_first[r]);
    end
  end

  // stage register
  always_ff @(posedge clk) begin
    chunk_none <= lowest_none;
    chunk_covered <= lowest_reached && lowest_covered != '0;
    chunk_lowest <= lowest_position;
    chunk_lowest_late <= lowest_late;
    chunk_run <= covering_end;
    chunk_run_late <= covering_late;
    chunk_run_past <= covering_past;
  end

endmodule
