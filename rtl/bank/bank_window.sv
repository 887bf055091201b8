module bank_window import ack_pkg::*; (
  input  logic                    clk,
  input  logic                    rst,

  // update in the input register
  input  logic [2:0]              in_kind,
  input  logic [31:0]             in_pn,
  input  logic [7:0]              in_threshold,
  input  logic [RANGES*RANGE_BITS-1:0] in_ranges,

  // same update one stage later
  input  logic                    valid,
  input  logic [2:0]              kind,
  input  logic                    last,
  input  logic                    owner_match,
  input  logic [7:0]              threshold,
  input  logic [31:0]             pn,

  // window memory
  input  logic [63:0]             window_row,
  output logic                    window_write,
  output logic [63:0]             window_data,

  // registered at the end of the window stage
  output logic                    event_valid,
  output logic [2:0]              event_kind,
  output logic                    ack_apply,
  output logic                    sent_apply,
  output logic                    open_row,
  output logic                    received_apply,
  output logic                    report_apply,
  output logic                    mismatch,
  output logic                    sent_below,
  output logic [WINDOW-1:0]       span_positions,
  output logic                    passed_wrap,
  output logic [4:0]              acked_enable,
  output logic                    acked_full,
  output logic                    zone_valid,
  output logic                    zone_all,
  output logic [7:0]              zone_end,
  output logic                    la_check,
  output logic                    la_recent,
  output logic [31:0]             base,
  output logic [WINDOW-1:0]       upper,
  output logic [7:0]              base_next,

  // range positions and distances below LA, registered with the window read
  output logic [RANGES-1:0]       span_valid,
  output logic [RANGES*8-1:0]     span_lo,
  output logic [RANGES*8-1:0]     span_hi,
  output logic [RANGES*8-1:0]     span_below_lo,
  output logic [RANGES*8-1:0]     span_below_hi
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

  // a > b modulo 2^32, as an equality and the sign of the difference taken from the borrow
  // into bit 31, so the test never waits for a whole sum
  function automatic logic after(input logic [31:0] a, input logic [31:0] b);
    return a != b && !(a[31] ^ b[31] ^ (a[30:0] < b[30:0]));
  endfunction

  // positions lo to hi, wrapping past 255
  function automatic logic [WINDOW-1:0] circular(input logic [7:0] lo, input logic [7:0] hi);
    return from_position(lo, 1'b0) ^ from_position(hi, 1'b1) ^ {WINDOW{lo > hi}};
  endfunction

  // Ranges are placed before the window is read. Every range of an update lies at or below
  // the frame's largest acknowledged (LA), and a window that accepts the update starts no
  // lower than LA - 255, so each range is cut to [LA - 255, LA] and kept as two positions.
  // A range reaching above LA keeps only its part at or below LA.
  logic [7:0]          oldest_position;
  logic [RANGES-1:0]   cut_valid;
  logic [RANGES*8-1:0] cut_lo;
  logic [RANGES*8-1:0] cut_hi;
  logic [RANGES*8-1:0] cut_below_lo;
  logic [RANGES*8-1:0] cut_below_hi;

  assign oldest_position = in_pn[7:0] + 8'd1;

  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      logic [31:0] lo;
      logic [31:0] hi;
      logic        present;
      logic [31:0] lo_distance;
      logic [31:0] hi_distance;
      logic        lo_ahead;
      logic        hi_ahead;
      logic        lo_far;
      logic        hi_far;
      logic        inverted;

      lo = in_ranges[r*RANGE_BITS +: 32];
      hi = in_ranges[r*RANGE_BITS+32 +: 32];
      present = in_ranges[r*RANGE_BITS+64];
      lo_distance = in_pn - lo;
      hi_distance = in_pn - hi;
      lo_ahead = lo_distance[31];
      hi_ahead = hi_distance[31];
      lo_far = !lo_distance[31] && lo_distance[30:8] != 23'd0;
      hi_far = !hi_distance[31] && hi_distance[30:8] != 23'd0;
      inverted = !hi_ahead && !lo_far && lo_distance[7:0] < hi_distance[7:0];
      cut_valid[r] = present && !lo_ahead && !hi_far && !inverted;
      cut_lo[r*8 +: 8] = lo_far ? oldest_position : lo[7:0];
      cut_hi[r*8 +: 8] = hi_ahead ? in_pn[7:0] : hi[7:0];
      cut_below_lo[r*8 +: 8] = lo_far ? 8'd255 : lo_distance[7:0];
      cut_below_hi[r*8 +: 8] = hi_ahead ? 8'd0 : hi_distance[7:0];
    end
  end

  // values that need no window read
  logic                span_all;
  logic [31:0]         pn_last_base;
  logic [31:0]         pn_open_base;
  logic [31:1]         pn_open_la;
  logic [31:0]         pn_before;
  logic [31:0]         limit_frame;

  assign pn_before = in_pn - 32'd1;

  always_ff @(posedge clk) begin
    span_all <= in_kind == KIND_SENT;
    span_valid <= cut_valid;
    span_lo <= cut_lo;
    span_hi <= cut_hi;
    span_below_lo <= cut_below_lo;
    span_below_hi <= cut_below_hi;
    pn_last_base <= in_pn - 32'd255;
    pn_open_base <= in_pn - 32'd256;
    pn_open_la <= pn_before[31:1];
    limit_frame <= in_pn - {24'd0, in_threshold};
  end

  // range positions, decoded during the window read; a sent notice clears through the
  // same mask, cut to the positions it passes
  logic [WINDOW-1:0] span_mask;

  always_comb begin
    span_mask = '0;
    for (int r = 0; r < RANGES; r++)
      if (span_valid[r])
        span_mask = span_mask | circular(span_lo[r*8 +: 8], span_hi[r*8 +: 8]);
    if (span_all)
      span_mask = '1;
  end

  logic [31:0] stored_base;
  logic [31:0] stored_la;
  logic [7:0]  base_pos;

  assign stored_base = window_row[31:0];
  assign stored_la = window_row[63:32];
  assign base_pos = stored_base[7:0];

  // decoded kind
  logic is_ack;
  logic is_open;
  logic is_sent;
  logic is_received;
  logic is_report;
  logic is_abort;

  assign is_ack = valid && kind == KIND_ACK;
  assign is_open = valid && kind == KIND_OPEN;
  assign is_sent = valid && kind == KIND_SENT;
  assign is_received = valid && kind == KIND_RECEIVED;
  assign is_report = valid && kind == KIND_REPORT;
  assign is_abort = valid && kind == KIND_ABORT;

  // Every comparison after the read is one subtraction from a stored field, so no two
  // carry chains run in series.
  logic [27:0] pn_offset;
  logic [23:0] pn_beyond;
  logic        pn_above;
  logic        pn_below;
  logic        pn_in_window;
  logic        shift_all;

  assign pn_offset = 28'((pn - stored_base) >> 4);
  assign pn_beyond = 24'((pn_last_base - stored_base) >> 8);
  assign pn_above = after(pn_last_base, stored_base);
  assign pn_below = after(stored_base, pn);
  assign pn_in_window = pn_offset[27:4] == 24'd0;
  assign shift_all = pn_beyond != 24'd0;

  // largest acknowledged
  logic        la_increases;

  assign la_increases = after(pn, stored_la);

  // Loss zone end for both candidates of the new largest acknowledged, selected last.
  // The stored candidate la - base - threshold is formed in carry-save form, so one
  // carry chain follows the read.
  logic [31:0] threshold_term;
  logic [31:0] zone_sum;
  logic [31:0] zone_carry;
  logic [31:0] zone_offset_frame;
  logic [31:0] zone_offset_stored;
  logic        empty_frame;
  logic        empty_stored;
  logic        past_frame;
  logic        past_stored;
  logic        zone_empty;
  logic        zone_past;
  logic [7:0]  zone_end_stored;

  assign threshold_term = 32'd1 - {24'd0, threshold};
  assign zone_sum = stored_la ^ ~stored_base ^ threshold_term;
  assign zone_carry = {(stored_la[30:0] & ~stored_base[30:0]) | (stored_la[30:0] & threshold_term[30:0])
                       | (~stored_base[30:0] & threshold_term[30:0]), 1'b0};
  assign zone_offset_stored = zone_sum + zone_carry;
  assign zone_offset_frame = limit_frame - stored_base;
  assign zone_end_stored = stored_la[7:0] - threshold;

  assign empty_frame = zone_offset_frame[31] && zone_offset_frame[30:0] != 31'd0;
  assign empty_stored = zone_offset_stored[31] && zone_offset_stored[30:0] != 31'd0;
  assign past_frame = (!zone_offset_frame[31] && zone_offset_frame[30:8] != 23'd0)
                   || (zone_offset_frame[31] && zone_offset_frame[30:8] == 23'd0 && zone_offset_frame[7:0] != 8'hFF);
  assign past_stored = (!zone_offset_stored[31] && zone_offset_stored[30:8] != 23'd0)
                    || (zone_offset_stored[31] && zone_offset_stored[30:8] == 23'd0 && zone_offset_stored[7:0] != 8'hFF);
  assign zone_empty = la_increases ? empty_frame : empty_stored;
  assign zone_past = la_increases ? past_frame : past_stored;

  // outcome per kind
  logic ack_unsent;
  logic ack_applies;
  logic sent_applies;
  logic sent_slides;

  assign ack_unsent = pn_above;
  assign ack_applies = is_ack && !ack_unsent && owner_match;
  assign sent_applies = is_sent && owner_match && !pn_below;
  assign sent_slides = sent_applies && pn_above;

  // acknowledged positions: the frame's ranges within [base, LA], or the positions that a
  // sliding sent notice moves past, [base, pn - 256]
  logic              acked_valid;
  logic              acked_all;
  logic [WINDOW-1:0] upper_next;

  assign acked_valid = (ack_applies && pn_in_window) || sent_slides;
  assign acked_all = sent_slides && shift_all;
  assign upper_next = from_position(base_pos, 1'b0);

  // Window write. The enable comes from registers alone, so the macro's address and enable
  // never wait for the read data. An update that changes nothing writes the row back.
  logic write_la_open;
  logic write_la_frame;
  logic write_la_stored;
  logic write_base_open;
  logic write_base_slide;
  logic write_base_stored;

  assign window_write = is_open || is_ack || (is_sent && owner_match);
  assign write_la_open = is_open;
  assign write_la_frame = !is_open && is_ack && !ack_unsent && la_increases;
  assign write_la_stored = !write_la_open && !write_la_frame;
  assign write_base_open = is_open;
  assign write_base_slide = !is_open && sent_slides;
  assign write_base_stored = !write_base_open && !write_base_slide;
  // Bit 0 of in_pn - 1 equals bit 0 of in_pn - 255, so it is taken from pn_last_base. Synthesis merged
  // the two flops, and the netlist's registers then no longer matched the RTL's one for one.
  assign window_data[63:32] = ({32{write_la_open}} & {pn_open_la, pn_last_base[0]}) | ({32{write_la_frame}} & pn)
                            | ({32{write_la_stored}} & stored_la);
  assign window_data[31:0] = ({32{write_base_open}} & pn_open_base) | ({32{write_base_slide}} & pn_last_base)
                           | ({32{write_base_stored}} & stored_base);

  // stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      ack_apply <= 1'b0;
      sent_apply <= 1'b0;
      open_row <= 1'b0;
      received_apply <= 1'b0;
      report_apply <= 1'b0;
      mismatch <= 1'b0;
      sent_below <= 1'b0;
      zone_valid <= 1'b0;
      la_check <= 1'b0;
    end else begin
      event_valid <= is_ack || is_abort || (is_report && owner_match);
      ack_apply <= ack_applies;
      sent_apply <= sent_applies;
      open_row <= is_open;
      received_apply <= is_received && owner_match;
      report_apply <= is_report && owner_match;
      mismatch <= (is_sent || is_received || is_report) && !owner_match;
      sent_below <= is_sent && owner_match && pn_below;
      zone_valid <= ack_applies && last && !zone_empty;
      la_check <= ack_applies && pn_in_window;
    end
  end

  always_ff @(posedge clk) begin
    if (is_abort)
      event_kind <= EVENT_ABORT;
    else if (is_report)
      event_kind <= EVENT_REPORT0;
    else if (ack_unsent)
      event_kind <= EVENT_UNSENT;
    else if (!owner_match)
      event_kind <= EVENT_OTHER_SPACE;
    else
      event_kind <= EVENT_ACK;
    // The range positions are cut to [base, pn] by the next stage, from the registered base
    // threshold and this wrap flag, so that no mask of every position follows the window read.
    span_positions <= span_mask;
    passed_wrap <= base_pos > pn[7:0];
    acked_full <= acked_all;
    upper <= upper_next;
    zone_all <= zone_past;
    zone_end <= la_increases ? limit_frame[7:0] : zone_end_stored;
    la_recent <= pn_offset[3:0] == 4'hF;
    base <= stored_base;
    base_next <= window_data[7:0];
  end

  // acked mask enable, one copy for each quarter of the window and one for the chunk choice
  // Each copy drives 64 positions at most, so that the mask needs no buffer tree. Keep stops
  // synthesis from merging the copies back into one register.
  for (genvar c = 0; c < 5; c++) begin : enable_copy
    (* keep *)
    always_ff @(posedge clk)
      acked_enable[c] <= acked_valid;
  end

endmodule
