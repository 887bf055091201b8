module ack_bank import ack_pkg::*; (
  input  logic               clk,
  input  logic               rst,
  input  logic               up_valid,
  input  logic [UP_BITS-1:0] up_data,
  output logic               ev_valid,
  output logic               ev_slot,
  output logic [127:0]       ev_data,
  output logic               st_ready,
  output logic               st_overflow,
  output logic               st_mismatch,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out
);

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  // input register (B7)
  logic               rst_q;
  logic               in_valid;
  logic [UP_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    in_valid <= up_valid;
    in_data <= up_data;
  end

  logic       accept;
  logic [2:0] in_kind;
  logic [6:0] in_window_row;

  assign accept = in_valid && st_ready;
  assign in_kind = in_data[UP_KIND +: 3];
  assign in_window_row = {in_data[UP_CONN+3 +: 6], in_data[UP_SPACE]};

  // window read (B8)
  logic               r8_valid;
  logic [UP_BITS-1:0] r8_data;

  always_ff @(posedge clk) begin
    if (rst_q)
      r8_valid <= 1'b0;
    else
      r8_valid <= accept;
    r8_data <= in_data;
  end

  // The spine grants a bank at most once in any two cycles. Each memory reads in one
  // cycle and writes the same row in the next, so a closer update would collide.
  // Gate-level runs start every flop at random, so the check waits until reset has been
  // seen in three cycles running.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_enabled;

  always @(posedge clk) begin
    if (reset_cycles != 2'd3)
      reset_cycles <= rst_q ? reset_cycles + 2'd1 : 2'd0;
  end

  assign checks_enabled = reset_cycles == 2'd3;

  always @(posedge clk) begin
    if (!rst_q && checks_enabled)
      assert (!(accept && r8_valid));
  end

  logic [2:0]  r8_kind;
  logic [8:0]  r8_conn;
  logic        r8_space;
  logic [5:0]  r8_row;

  assign r8_kind = r8_data[UP_KIND +: 3];
  assign r8_conn = r8_data[UP_CONN +: 9];
  assign r8_space = r8_data[UP_SPACE];
  assign r8_row = r8_conn[8:3];

  // row owner
  logic [63:0] owner;
  logic        owner_match;

  assign owner_match = owner[r8_row] == r8_space;

  always_ff @(posedge clk) begin
    if (rst_q)
      owner <= '0;
    else if (r8_valid && r8_kind == KIND_OPEN)
      owner[r8_row] <= r8_space;
  end

  // window stage (B9)
  logic [63:0]         window_row;
  logic                window_write;
  logic [63:0]         window_data;
  logic                r9_event_valid;
  logic [2:0]          r9_event_kind;
  logic                r9_ack_apply;
  logic                r9_sent_apply;
  logic                r9_open;
  logic                r9_received_apply;
  logic                r9_report;
  logic                r9_mismatch;
  logic                r9_sent_below;
  logic [WINDOW-1:0]   r9_span_positions;
  logic                r9_passed_wrap;
  logic [4:0]          r9_acked_enable;
  logic                r9_acked_full;
  logic                r9_zone_valid;
  logic                r9_zone_all;
  logic [7:0]          r9_zone_end;
  logic                r9_la_check;
  logic                r9_la_recent;
  logic [31:0]         r9_base;
  logic [WINDOW-1:0]   r9_upper;
  logic                r9_chunk_none;
  logic [7:0]          r9_base_next;
  logic [RANGES-1:0]   r8_span_valid;
  logic [RANGES*8-1:0] r8_span_lo;
  logic [RANGES*8-1:0] r8_span_hi;
  logic [RANGES*8-1:0] r8_span_below_lo;
  logic [RANGES*8-1:0] r8_span_below_hi;
  logic                r9_chunk_covered;
  logic [7:0]          r9_chunk_lowest;
  logic                r9_chunk_lowest_late;
  logic [7:0]          r9_chunk_run;
  logic                r9_chunk_run_late;
  logic                r9_chunk_run_past;
  logic [WINDOW-1:0]   bitmap_data;
  logic [8:0]          r10_conn;

  bank_window u_window (
    .clk               (clk),
    .rst               (rst_q),
    .in_kind           (in_kind),
    .in_pn             (in_data[UP_PN +: 32]),
    .in_threshold      (in_data[UP_THRESHOLD +: 8]),
    .in_ranges         (in_data[UP_RANGES +: RANGES*RANGE_BITS]),
    .valid             (r8_valid),
    .kind              (r8_kind),
    .last              (r8_data[UP_LAST]),
    .owner_match       (owner_match),
    .threshold         (r8_data[UP_THRESHOLD +: 8]),
    .pn                (r8_data[UP_PN +: 32]),
    .window_row        (window_row),
    .window_write      (window_write),
    .window_data       (window_data),
    .event_valid       (r9_event_valid),
    .event_kind        (r9_event_kind),
    .ack_apply         (r9_ack_apply),
    .sent_apply        (r9_sent_apply),
    .open_row          (r9_open),
    .received_apply    (r9_received_apply),
    .report_apply      (r9_report),
    .mismatch          (r9_mismatch),
    .sent_below        (r9_sent_below),
    .span_positions    (r9_span_positions),
    .passed_wrap       (r9_passed_wrap),
    .acked_enable      (r9_acked_enable),
    .acked_full        (r9_acked_full),
    .zone_valid        (r9_zone_valid),
    .zone_all          (r9_zone_all),
    .zone_end          (r9_zone_end),
    .la_check          (r9_la_check),
    .la_recent         (r9_la_recent),
    .base              (r9_base),
    .upper             (r9_upper),
    .base_next         (r9_base_next),
    .span_valid        (r8_span_valid),
    .span_lo           (r8_span_lo),
    .span_hi           (r8_span_hi),
    .span_below_lo     (r8_span_below_lo),
    .span_below_hi     (r8_span_below_hi)
  );

  // loss frontier and chunk start (B9), frontier search (B11)
  loss_frontier u_frontier (
    .clk               (clk),
    .rst               (rst_q),
    .in_row            (in_window_row[6:1]),
    .row               (r8_row),
    .la_position       (r8_data[UP_PN +: 8]),
    .base_pos          (window_row[7:0]),
    .span_valid        (r8_span_valid),
    .span_lo           (r8_span_lo),
    .span_hi           (r8_span_hi),
    .span_below_lo     (r8_span_below_lo),
    .span_below_hi     (r8_span_below_hi),
    .write_valid       (r9_ack_apply || r9_sent_apply || r9_open),
    .base_next         (r9_base_next),
    .written_row       (bitmap_data),
    .frontier_row      (r10_conn[8:3]),
    .chunk_none        (r9_chunk_none),
    .chunk_covered     (r9_chunk_covered),
    .chunk_lowest      (r9_chunk_lowest),
    .chunk_lowest_late (r9_chunk_lowest_late),
    .chunk_run         (r9_chunk_run),
    .chunk_run_late    (r9_chunk_run_late),
    .chunk_run_past    (r9_chunk_run_past)
  );

  logic        r9_last;
  logic        r9_slot;
  logic [8:0]  r9_conn;
  logic        r9_space;
  logic [15:0] r9_delay;
  logic [15:0] r9_arrival;
  logic [15:0] r9_pn;
  logic [15:0] r9_position_groups_above;
  logic [15:0] r9_position_group;
  logic [15:0] r9_position_members_above;
  logic [15:0] r9_position_member;

  always_ff @(posedge clk) begin
    r9_last <= r8_data[UP_LAST];
    r9_slot <= r8_data[UP_SLOT];
    r9_conn <= r8_conn;
    r9_space <= r8_space;
    r9_delay <= r8_data[UP_DELAY +: 16];
    r9_arrival <= r8_data[UP_TIME +: 16];
    r9_pn <= r8_data[UP_PN +: 16];
  end

  // packet position decoded for the bitmap
  // The bitmap decodes the position into all 256 bits in the cycle of its memory access. Decoded
  // here into groups of 16 and members, it leaves the packet number's low byte with few loads.
  always_ff @(posedge clk)
    for (int g = 0; g < 16; g++) begin
      r9_position_groups_above[g] <= 4'(g) > r8_data[UP_PN + 4 +: 4];
      r9_position_group[g] <= 4'(g) == r8_data[UP_PN + 4 +: 4];
      r9_position_members_above[g] <= 4'(g) > r8_data[UP_PN +: 4];
      r9_position_member[g] <= 4'(g) == r8_data[UP_PN +: 4];
    end

  // initialisation
  logic       init_active;
  logic [6:0] init_row;
  logic       init_rows;

  bank_init u_init (
    .clk    (clk),
    .rst    (rst_q),
    .active (init_active),
    .row    (init_row),
    .ready  (st_ready)
  );

  assign init_rows = init_active && !init_row[6];

  // window memory
  logic        window_read;
  logic        window_ce;
  logic        window_we;
  logic [6:0]  window_addr;
  logic [63:0] window_wdata;

  assign window_read = accept && (in_kind == KIND_ACK || in_kind == KIND_SENT);
  assign window_ce = init_active || window_read || window_write;
  assign window_we = init_active || window_write;
  assign window_addr = init_active ? init_row : (window_write ? {r8_row, r8_space} : in_window_row);
  assign window_wdata = init_active ? {32'hFFFF_FFFF, 32'hFFFF_FF00} : window_data;

  sram_128x64 u_window_ram (
    .clk   (clk),
    .ce    (window_ce),
    .we    (window_we),
    .addr  (window_addr),
    .wdata (window_wdata),
    .rdata (window_row)
  );

  // row memory controls
  logic       bitmap_read;
  logic       received_read;
  logic       bitmap_write;
  logic       send_time_write;
  logic       received_write;
  logic       row_write;
  logic       clear_row;
  logic [5:0] row_addr;
  logic [5:0] r9_row;

  assign r9_row = r9_conn[8:3];
  assign bitmap_read = r8_valid && owner_match && (r8_kind == KIND_ACK || r8_kind == KIND_SENT);
  assign received_read = r8_valid && owner_match && (r8_kind == KIND_RECEIVED || r8_kind == KIND_REPORT);
  assign bitmap_write = init_rows || r9_ack_apply || r9_sent_apply || r9_open;
  assign send_time_write = init_rows || r9_sent_apply || r9_open;
  assign received_write = init_rows || r9_received_apply || r9_open;
  assign clear_row = init_active || r9_open;
  assign row_write = r9_ack_apply || r9_sent_apply || r9_open || r9_received_apply;
  assign row_addr = init_active ? init_row[5:0] : (row_write ? r9_row : r8_row);

  // sent bitmap (B10)
  logic [WINDOW-1:0] bitmap_row;
  logic [WINDOW-1:0] r10_newly;
  logic              r10_newly_wrapped;
  logic [WINDOW-1:0] r10_lost;
  logic [7:0]        r10_lost_start;
  logic [15:0]       r10_pending_groups;
  logic              r10_la_hit;

  bitmap_update u_bitmap (
    .clk               (clk),
    .clear_row         (clear_row),
    .span_positions    (r9_span_positions),
    .passed_wrap       (r9_passed_wrap),
    .acked_enable      (r9_acked_enable),
    .acked_full        (r9_acked_full),
    .zone_valid        (r9_zone_valid),
    .zone_all          (r9_zone_all),
    .zone_end          (r9_zone_end),
    .base_pos          (r9_base[7:0]),
    .upper             (r9_upper),
    .chunk_enable      (r9_zone_valid && !r9_chunk_none),
    .chunk_covered     (r9_chunk_covered),
    .chunk_lowest      (r9_chunk_lowest),
    .chunk_lowest_late (r9_chunk_lowest_late),
    .chunk_run         (r9_chunk_run),
    .chunk_run_late    (r9_chunk_run_late),
    .chunk_run_past    (r9_chunk_run_past),
    .set_valid         (r9_sent_apply),
    .la_check          (r9_la_check),
    .position_groups_above  (r9_position_groups_above),
    .position_group         (r9_position_group),
    .position_members_above (r9_position_members_above),
    .position_member        (r9_position_member),
    .row_in            (bitmap_row),
    .row_out           (bitmap_data),
    .newly             (r10_newly),
    .newly_wrapped     (r10_newly_wrapped),
    .lost              (r10_lost),
    .lost_start        (r10_lost_start),
    .pending_groups    (r10_pending_groups),
    .la_hit            (r10_la_hit)
  );

  sram_64x256 u_bitmap_ram (
    .clk   (clk),
    .ce    (bitmap_read || bitmap_write),
    .we    (bitmap_write),
    .addr  (row_addr),
    .wdata (bitmap_data),
    .rdata (bitmap_row)
  );

  // send times (B10)
  logic [WINDOW-1:0] send_time_row;
  logic [WINDOW-1:0] send_time_data;
  logic [15:0]       r10_sent_time;

  send_times u_send_times (
    .clk         (clk),
    .clear_row   (clear_row),
    .write_valid (r9_sent_apply),
    .index       (r9_pn[3:0]),
    .time_stamp  (r9_arrival),
    .row_in      (send_time_row),
    .row_out     (send_time_data),
    .entry       (r10_sent_time)
  );

  sram_64x256 u_send_time_ram (
    .clk   (clk),
    .ce    (bitmap_read || send_time_write),
    .we    (send_time_write),
    .addr  (row_addr),
    .wdata (send_time_data),
    .rdata (send_time_row)
  );

  // received ranges (B10, report rows at B11)
  logic [WINDOW-1:0] received_row;
  logic [WINDOW-1:0] received_data;
  logic [RECEIVED_ENTRIES*REPORT_ENTRY_BITS-1:0] r11_report_entries;
  logic              r10_report;

  received_ranges u_received (
    .clk            (clk),
    .clear_row      (clear_row),
    .packet         (r9_pn),
    .report_capture (r10_report),
    .row_in         (received_row),
    .row_out        (received_data),
    .report_entries (r11_report_entries)
  );

  sram_64x256 u_received_ram (
    .clk   (clk),
    .ce    (received_read || received_write),
    .we    (received_write),
    .addr  (row_addr),
    .wdata (received_data),
    .rdata (received_row)
  );

  // update fields into the summary stage
  logic        r10_event_valid;
  logic [2:0]  r10_event_kind;
  logic        r10_sent_apply;
  logic        r10_mismatch;
  logic        r10_sent_below;
  logic        r10_la_recent;
  logic        r10_last;
  logic        r10_slot;
  logic        r10_space;
  logic [15:0] r10_delay;
  logic [15:0] r10_arrival;
  logic [31:0] r10_base;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      r10_event_valid <= 1'b0;
      r10_sent_apply <= 1'b0;
      r10_report <= 1'b0;
      r10_mismatch <= 1'b0;
      r10_sent_below <= 1'b0;
    end else begin
      r10_event_valid <= r9_event_valid;
      r10_sent_apply <= r9_sent_apply;
      r10_report <= r9_report;
      r10_mismatch <= r9_mismatch;
      r10_sent_below <= r9_sent_below;
    end
    r10_event_kind <= r9_event_kind;
    r10_la_recent <= r9_la_recent;
    r10_last <= r9_last;
    r10_slot <= r9_slot;
    r10_conn <= r9_conn;
    r10_space <= r9_space;
    r10_delay <= r9_delay;
    r10_arrival <= r9_arrival;
    r10_base <= r9_base;
  end

  // summary (B11)
  logic [4*7-1:0]            r11_newly_parts;
  logic                      r11_newly_any;
  logic [7:0]                r11_newly_position;
  logic                      r11_lost_any;
  logic [7:0]                r11_lost_position;
  logic [LOST_MASK_BITS-1:0] r11_lost_mask;
  logic                      r11_loss_pending;
  logic                      r11_sample_valid;
  logic                      r11_sample_dropped;
  logic [15:0]               r11_rtt;
  logic                      r11_dropped;

  ack_summary u_summary (
    .clk            (clk),
    .sent_check     (r10_sent_apply && !rst_q),
    .newly          (r10_newly),
    .newly_wrapped  (r10_newly_wrapped),
    .lost           (r10_lost),
    .lost_start     (r10_lost_start),
    .pending_groups (r10_pending_groups),
    .la_hit         (r10_la_hit),
    .la_recent      (r10_la_recent),
    .base_pos       (r10_base[7:0]),
    .arrival        (r10_arrival),
    .sent_time      (r10_sent_time),
    .newly_parts    (r11_newly_parts),
    .newly_any      (r11_newly_any),
    .newly_position (r11_newly_position),
    .lost_any       (r11_lost_any),
    .lost_position  (r11_lost_position),
    .lost_mask      (r11_lost_mask),
    .loss_pending   (r11_loss_pending),
    .sample_valid   (r11_sample_valid),
    .sample_dropped (r11_sample_dropped),
    .rtt            (r11_rtt),
    .dropped        (r11_dropped)
  );

  logic        r11_event_valid;
  logic [2:0]  r11_event_kind;
  logic        r11_mismatch;
  logic        r11_sent_below;
  logic        r11_last;
  logic        r11_slot;
  logic [8:0]  r11_conn;
  logic        r11_space;
  logic [15:0] r11_delay;
  logic [31:0] r11_base;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      r11_event_valid <= 1'b0;
      r11_mismatch <= 1'b0;
      r11_sent_below <= 1'b0;
    end else begin
      r11_event_valid <= r10_event_valid;
      r11_mismatch <= r10_mismatch;
      r11_sent_below <= r10_sent_below;
    end
    r11_event_kind <= r10_event_kind;
    r11_last <= r10_last;
    r11_slot <= r10_slot;
    r11_conn <= r10_conn;
    r11_space <= r10_space;
    r11_delay <= r10_delay;
    r11_base <= r10_base;
  end

  // event record (B12)
  event_format u_event (
    .clk            (clk),
    .rst            (rst_q),
    .event_valid    (r11_event_valid),
    .event_kind     (r11_event_kind),
    .last           (r11_last),
    .slot           (r11_slot),
    .conn           (r11_conn),
    .space          (r11_space),
    .base           (r11_base),
    .delay          (r11_delay),
    .mismatch       (r11_mismatch),
    .sent_below     (r11_sent_below),
    .newly_parts    (r11_newly_parts),
    .newly_any      (r11_newly_any),
    .newly_position (r11_newly_position),
    .lost_any       (r11_lost_any),
    .lost_position  (r11_lost_position),
    .lost_mask      (r11_lost_mask),
    .loss_pending   (r11_loss_pending),
    .sample_valid   (r11_sample_valid),
    .sample_dropped (r11_sample_dropped),
    .rtt            (r11_rtt),
    .dropped        (r11_dropped),
    .report_entries (r11_report_entries),
    .ev_valid       (ev_valid),
    .ev_slot        (ev_slot),
    .ev_data        (ev_data),
    .st_overflow    (st_overflow),
    .st_mismatch    (st_mismatch)
  );

endmodule
