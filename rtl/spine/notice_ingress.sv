module notice_ingress
  import ack_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               open_ports,
  input  logic               port_reset,
  input  logic               ntc_valid,
  output logic               ntc_ready,
  input  logic [95:0]        ntc_data,
  input  logic [15:0]        now,
  output logic               up_valid,
  output logic [UP_BITS-1:0] up_record,
  input  logic               up_grant,
  output logic               malformed_pulse
);

  typedef struct packed {
    logic [2:0]  kind;
    logic [8:0]  conn;
    logic        space;
    logic [31:0] pn;
    logic [15:0] time_stamp;
  } notice_t;

  notice_t incoming;
  notice_t head;
  notice_t skid;
  logic    skid_valid;
  logic    ready_q;
  logic    accept;
  logic    well_formed;
  logic    push;
  logic    pop;
  logic    head_valid_next;
  logic    skid_valid_next;
  notice_t head_next;
  logic    head_report_next;
  notice_t head_if_held;
  notice_t head_if_popped;

  // decode
  always_comb begin
    well_formed = 1'b1;
    case (ntc_data[NTC_KIND +: 3])
      NOTICE_OPEN:     incoming.kind = KIND_OPEN;
      NOTICE_SENT:     incoming.kind = KIND_SENT;
      NOTICE_RECEIVED: incoming.kind = KIND_RECEIVED;
      NOTICE_REPORT:   incoming.kind = KIND_REPORT;
      default: begin
        incoming.kind = KIND_OPEN;
        well_formed = 1'b0;
      end
    endcase
    incoming.conn = ntc_data[NTC_CONN +: 9];
    incoming.space = ntc_data[NTC_SPACE];
    incoming.pn = ntc_data[NTC_PN +: 32];
    incoming.time_stamp = now;
  end

  // the port's own synchroniser shuts it one edge before rst acts
  assign ntc_ready = ready_q && !port_reset;

  assign accept = ntc_valid && ntc_ready;
  assign push = accept && well_formed;
  assign pop = up_valid && up_grant;

  // two-entry queue, with both outcomes prepared so that the late grant only selects
  always_comb begin
    if (up_valid) begin
      head_if_held = head;
    end else begin
      head_if_held = incoming;
    end
    if (skid_valid) begin
      head_if_popped = skid;
    end else begin
      head_if_popped = incoming;
    end
    if (pop) begin
      head_valid_next = skid_valid || push;
      skid_valid_next = skid_valid && push;
      head_next = head_if_popped;
    end else begin
      head_valid_next = up_valid || push;
      skid_valid_next = skid_valid || (up_valid && push);
      head_next = head_if_held;
    end
    head_report_next = head_valid_next && head_next.kind == KIND_REPORT;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      malformed_pulse <= 1'b0;
    end else begin
      up_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      // registered ready must leave room for one more notice, and a waiting report holds the port
      ready_q <= open_ports && !skid_valid_next && !head_report_next;
      malformed_pulse <= accept && !well_formed;
    end
  end

  // an empty skid takes every notice, so the grant stays off its enable
  always_ff @(posedge clk) begin
    head <= head_next;
    if (!skid_valid) begin
      skid <= incoming;
    end
  end

  // record
  always_comb begin
    up_record = '0;
    up_record[UP_KIND +: 3] = head.kind;
    up_record[UP_FIRST] = 1'b1;
    up_record[UP_LAST] = 1'b1;
    up_record[UP_CONN +: 9] = head.conn;
    up_record[UP_SPACE] = head.space;
    up_record[UP_PN +: 32] = head.pn;
    up_record[UP_TIME +: 16] = head.time_stamp;
  end

endmodule
