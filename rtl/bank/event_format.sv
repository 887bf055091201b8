module event_format import ack_pkg::*; (
  input  logic                       clk,
  input  logic                       rst,

  // update fields from the summary stage
  input  logic                       event_valid,
  input  logic [2:0]                 event_kind,
  input  logic                       last,
  input  logic                       slot,
  input  logic [8:0]                 conn,
  input  logic                       space,
  input  logic [31:0]                base,
  input  logic [15:0]                delay,
  input  logic                       mismatch,
  input  logic                       sent_below,

  // summary
  input  logic [4*7-1:0]             newly_parts,
  input  logic                       newly_any,
  input  logic [7:0]                 newly_position,
  input  logic                       lost_any,
  input  logic [7:0]                 lost_position,
  input  logic [LOST_MASK_BITS-1:0]  lost_mask,
  input  logic                       loss_pending,
  input  logic                       sample_valid,
  input  logic                       sample_dropped,
  input  logic [15:0]                rtt,
  input  logic                       dropped,
  input  logic [RECEIVED_ENTRIES*REPORT_ENTRY_BITS-1:0] report_entries,

  // bank outputs
  output logic                       ev_valid,
  output logic                       ev_slot,
  output logic [127:0]               ev_data,
  output logic                       st_overflow,
  output logic                       st_mismatch
);

  localparam int HALF = RECEIVED_ENTRIES / 2 * REPORT_ENTRY_BITS;

  logic [8:0] newly_count;

  assign newly_count = 9'(newly_parts[6:0]) + 9'(newly_parts[13:7]) + 9'(newly_parts[20:14]) + 9'(newly_parts[27:21]);

  // offsets from the base
  logic [7:0] newly_largest;
  logic [7:0] lost_first;

  assign newly_largest = newly_any ? newly_position - base[7:0] : 8'd0;
  assign lost_first = lost_any ? lost_position - base[7:0] : 8'd0;

  logic [127:0] record;

  always_comb begin
    record = '0;
    record[EV_KIND +: 3] = event_kind;
    record[EV_LAST] = last;
    record[EV_CONN +: 9] = conn;
    record[EV_SPACE] = space;
    case (event_kind)
      EVENT_ACK: begin
        record[EV_BASE +: 32] = base;
        record[EV_SAMPLE_VALID] = sample_valid;
        record[EV_SAMPLE_DROPPED] = sample_dropped;
        record[EV_RTT +: 16] = sample_valid ? rtt : 16'd0;
        record[EV_DELAY +: 16] = delay;
        record[EV_NEWLY_COUNT +: 9] = newly_count;
        record[EV_NEWLY_LARGEST +: 8] = newly_largest;
        record[EV_LOSS_PENDING] = loss_pending;
        record[EV_LOST_FIRST +: 8] = lost_first;
        record[EV_LOST_MASK +: LOST_MASK_BITS] = lost_mask;
      end
      EVENT_OTHER_SPACE, EVENT_UNSENT:
        record[EV_BASE +: 32] = base;
      EVENT_ABORT:
        record[EV_LAST] = 1'b1;
      default: begin
        record[EV_LAST] = 1'b0;
        record[HALF-1:0] = report_entries[HALF-1:0];
      end
    endcase
  end

  // The second half of a report goes out one cycle after the first, from the same held
  // entries and the connection already in the output register.
  logic second_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      ev_slot <= 1'b0;
      ev_data <= '0;
      st_overflow <= 1'b0;
      st_mismatch <= 1'b0;
      second_half <= 1'b0;
    end else begin
      st_overflow <= sent_below || dropped;
      st_mismatch <= mismatch;
      second_half <= event_valid && event_kind == EVENT_REPORT0;
      if (second_half) begin
        ev_valid <= 1'b1;
        ev_data <= {EVENT_REPORT1, 1'b1, ev_data[EV_CONN +: 9], ev_data[EV_SPACE], 2'b00, report_entries[2*HALF-1:HALF]};
      end else if (event_valid) begin
        ev_valid <= 1'b1;
        ev_slot <= slot;
        ev_data <= record;
      end else begin
        ev_valid <= 1'b0;
        ev_data <= '0;
      end
    end
  end

endmodule
