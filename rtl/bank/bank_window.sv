module bank_window import ack_pkg::*; (
  input  logic                    clk,
  input  logic                    rst,

  // update held in the stage register
  input  logic                    valid,
  input  logic [2:0]              kind,
  input  logic                    last,
  input  logic                    owner_match,
  input  logic [7:0]              threshold,
  input  logic [31:0]             pn,
  input  logic [RANGES*RANGE_BITS-1:0] ranges,

  // window memory
  input  logic [63:0]             window_row,
  output logic                    window_write,
  output logic [63:0]             window_data,

  // registered at the end of the stage
  output logic                    event_valid,
  output logic [2:0]              event_kind,
  output logic                    ack_apply,
  output logic                    sent_apply,
  output logic                    open_row,
  output logic                    received_apply,
  output logic                    report_apply,
  output logic                    mismatch,
  output logic                    sent_below,
  output logic [RANGES-1:0]       range_valid,
  output logic [RANGES*8-1:0]     range_lo,
  output logic [RANGES*8-1:0]     range_hi,
  output logic                    zone_valid,
  output logic [7:0]              zone_hi,
  output logic                    la_check,
  output logic                    la_recent,
  output logic [31:0]             base
);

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

  // packet number against the window
  logic [31:0] pn_offset;
  logic [31:0] pn_last_base;
  logic [31:0] pn_beyond;
  logic        pn_above;
  logic        pn_below;
  logic        pn_in_window;
  logic        shift_all;

  assign pn_offset = pn - stored_base;
  assign pn_last_base = pn - 32'd255;
  assign pn_beyond = pn_last_base - stored_base;
  assign pn_above = pn_beyond != 32'd0 && !pn_beyond[31];
  assign pn_below = pn_offset[31] && pn_offset[30:0] != 31'd0;
  assign pn_in_window = pn_offset[31:8] == 24'd0;
  assign shift_all = pn_beyond[31:8] != 24'd0;

  // largest acknowledged
  logic [31:0] la_ahead;
  logic        la_increases;
  logic [31:0] la_new;

  assign la_ahead = pn - stored_la;
  assign la_increases = la_ahead != 32'd0 && !la_ahead[31];
  assign la_new = la_increases ? pn : stored_la;

  // loss zone end, both candidates formed before the select
  logic [31:0] limit_frame;
  logic [31:0] threshold_term;
  logic [31:0] zone_sum;
  logic [31:0] zone_carry;
  logic [31:0] zone_offset_frame;
  logic [31:0] zone_offset_stored;
  logic [31:0] zone_offset;
  logic [7:0]  zone_end;
  logic        zone_empty;
  logic        zone_past;

  assign limit_frame = pn - {24'd0, threshold};
  assign zone_offset_frame = limit_frame - stored_base;

  // Form la - base - threshold in carry-save form, so only one carry chain follows the
  // window read. The threshold term (~threshold + 2) comes from registers.
  assign threshold_term = ~{24'd0, threshold} + 32'd2;
  assign zone_sum = stored_la ^ ~stored_base ^ threshold_term;
  assign zone_carry = {(stored_la[30:0] & ~stored_base[30:0]) | (stored_la[30:0] & threshold_term[30:0])
                       | (~stored_base[30:0] & threshold_term[30:0]), 1'b0};
  assign zone_offset_stored = zone_sum + zone_carry;
  assign zone_offset = la_increases ? zone_offset_frame : zone_offset_stored;
  assign zone_end = la_increases ? limit_frame[7:0] : stored_la[7:0] - threshold;
  assign zone_empty = zone_offset[31] && zone_offset[30:0] != 31'd0;
  assign zone_past = (!zone_offset[31] && zone_offset[30:8] != 23'd0)
                  || (zone_offset[31] && zone_offset[30:8] == 23'd0 && zone_offset[7:0] != 8'hFF);

  // outcome per kind
  logic ack_unsent;
  logic ack_applies;
  logic sent_applies;
  logic sent_slides;

  assign ack_unsent = pn_above;
  assign ack_applies = is_ack && !ack_unsent && owner_match;
  assign sent_applies = is_sent && owner_match && !pn_below;
  assign sent_slides = sent_applies && pn_above;

  // clipped ranges as positions
  logic [RANGES-1:0]   clip_valid;
  logic [RANGES*8-1:0] clip_lo;
  logic [RANGES*8-1:0] clip_hi;

  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      logic [31:0] lo;
      logic [31:0] hi;
      logic        present;
      logic [31:0] lo_offset;
      logic [31:0] hi_offset;
      logic        lo_below;
      logic        lo_above;
      logic        hi_below;
      logic        hi_above;
      logic        inverted;

      lo = ranges[r*RANGE_BITS +: 32];
      hi = ranges[r*RANGE_BITS+32 +: 32];
      present = ranges[r*RANGE_BITS+64];
      lo_offset = lo - stored_base;
      hi_offset = hi - stored_base;
      lo_below = lo_offset[31] && lo_offset[30:0] != 31'd0;
      hi_below = hi_offset[31] && hi_offset[30:0] != 31'd0;
      lo_above = (!lo_offset[31] && lo_offset[30:8] != 23'd0)
              || (lo_offset[31] && lo_offset[30:8] == 23'd0 && lo_offset[7:0] != 8'hFF);
      hi_above = (!hi_offset[31] && hi_offset[30:8] != 23'd0)
              || (hi_offset[31] && hi_offset[30:8] == 23'd0 && hi_offset[7:0] != 8'hFF);
      inverted = !lo_below && !hi_above && lo_offset[7:0] > hi_offset[7:0];

      clip_valid[r] = ack_applies && present && !hi_below && !lo_above && !inverted;
      clip_lo[r*8 +: 8] = lo_below ? base_pos : lo[7:0];
      clip_hi[r*8 +: 8] = hi_above ? base_pos - 8'd1 : hi[7:0];
    end

    // a sliding sent notice clears the positions that leave the window through range 0
    if (sent_slides) begin
      clip_valid[0] = 1'b1;
      clip_lo[7:0] = base_pos;
      clip_hi[7:0] = shift_all ? base_pos - 8'd1 : pn[7:0];
    end
  end

  // Window write. The enable comes from registers alone, so the macro's address and enable
  // never wait for the read data. An update that changes nothing writes the row back.
  assign window_write = is_open || is_ack || (is_sent && owner_match);

  always_comb begin
    window_data = {stored_la, stored_base};
    if (is_open)
      window_data = {pn - 32'd1, pn - 32'd256};
    if (is_ack && !ack_unsent)
      window_data = {la_new, stored_base};
    if (sent_slides)
      window_data = {stored_la, pn_last_base};
  end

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
      range_valid <= '0;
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
      range_valid <= clip_valid;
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
    range_lo <= clip_lo;
    range_hi <= clip_hi;
    zone_hi <= zone_past ? base_pos - 8'd1 : zone_end;
    la_recent <= pn_offset[7:4] == 4'hF;
    base <= stored_base;
  end

endmodule
