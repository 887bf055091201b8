package ack_pkg;

  // sizing
  localparam int RANGES = 2;

  // update record layout
  localparam int UP_KIND = 0;
  localparam int UP_FIRST = 3;
  localparam int UP_LAST = 4;
  localparam int UP_SLOT = 5;
  localparam int UP_CONN = 6;
  localparam int UP_SPACE = 15;
  localparam int UP_THRESHOLD = 16;
  localparam int UP_PN = 24;
  localparam int UP_DELAY = 56;
  localparam int UP_TIME = 72;
  localparam int UP_RANGES = 88;
  localparam int RANGE_BITS = 65;
  localparam int UP_BITS = UP_RANGES + RANGE_BITS * RANGES;

  // update kinds
  localparam logic [2:0] KIND_ACK = 3'd0;
  localparam logic [2:0] KIND_OPEN = 3'd1;
  localparam logic [2:0] KIND_SENT = 3'd2;
  localparam logic [2:0] KIND_RECEIVED = 3'd3;
  localparam logic [2:0] KIND_REPORT = 3'd4;
  localparam logic [2:0] KIND_ABORT = 3'd5;

  // event kinds
  localparam logic [2:0] EVENT_ACK = 3'd0;
  localparam logic [2:0] EVENT_OTHER_SPACE = 3'd1;
  localparam logic [2:0] EVENT_UNSENT = 3'd2;
  localparam logic [2:0] EVENT_ABORT = 3'd3;
  localparam logic [2:0] EVENT_REPORT0 = 3'd4;
  localparam logic [2:0] EVENT_REPORT1 = 3'd5;

  // event record layout
  localparam int EV_KIND = 125;
  localparam int EV_LAST = 124;
  localparam int EV_CONN = 115;
  localparam int EV_SPACE = 114;
  localparam int EV_BASE = 82;
  localparam int EV_SAMPLE_VALID = 81;
  localparam int EV_SAMPLE_DROPPED = 80;
  localparam int EV_RTT = 64;
  localparam int EV_DELAY = 48;
  localparam int EV_NEWLY_COUNT = 39;
  localparam int EV_NEWLY_LARGEST = 31;
  localparam int EV_LOSS_PENDING = 30;
  localparam int EV_LOST_FIRST = 22;
  localparam int EV_LOST_MASK = 0;
  localparam int LOST_MASK_BITS = 22;
  localparam int REPORT_ENTRY_BITS = 28;

  // notice layout
  localparam int NTC_PN = 0;
  localparam int NTC_CONN = 32;
  localparam int NTC_SPACE = 41;
  localparam int NTC_KIND = 42;

  // notice kinds
  localparam logic [2:0] NOTICE_OPEN = 3'd0;
  localparam logic [2:0] NOTICE_SENT = 3'd1;
  localparam logic [2:0] NOTICE_RECEIVED = 3'd2;
  localparam logic [2:0] NOTICE_REPORT = 3'd3;

  // window and recency
  localparam int WINDOW = 256;
  localparam int RECENT = 16;
  localparam int RECEIVED_ENTRIES = 8;
  localparam int RECEIVED_LEN_MAX = 2047;
  localparam int REPORT_WAIT_CYCLES = 16;

  // register defaults
  localparam logic [31:0] ID_VALUE = 32'h41434B01;
  localparam logic [7:0] DEFAULT_THRESHOLD = 8'd3;
  localparam logic [4:0] DEFAULT_EXPONENT = 5'd3;
  localparam logic [19:0] DEFAULT_TICK_CYCLES = 20'd16960;
  localparam logic [3:0] DEFAULT_TICK_SHIFT = 4'd4;

endpackage
