module ack_tracker_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SOURCES = 3;
  localparam int AXI = 3;
  localparam int LATENCY = 14;
  localparam int QUIET_CYCLES = 30;
  localparam int RESET_SETTLE = 6;
  localparam int AXI_RESET_SETTLE = 10;
  localparam int INIT_MIN_CYCLES = 128;
  localparam int DEFAULT_TICK_LIMIT = 16000;

  // event record fields, kept here so that the bench also runs on netlists without the package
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
  localparam logic [2:0] EVENT_REPORT0 = 3'd4;

  localparam logic [1:0] ITEM_TRANSFER = 2'd0;
  localparam logic [1:0] ITEM_IDLE = 2'd1;
  localparam logic [1:0] ITEM_RESUME = 2'd2;
  localparam logic [1:0] ITEM_READ = 2'd3;

  typedef struct packed {
    logic [1:0]   kind;
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic [8:0]   conn;
    logic         space;
    logic [255:0] data;
    logic [31:0]  count;
  } item_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [31:0] mask;
    logic        at_least;
    logic        overlap;
    logic [7:0]  aw_delay;
    logic [7:0]  w_delay;
    logic [7:0]  ready_delay;
    logic [31:0] count;
  } axi_item_t;

  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  frame;
    logic         first;
    logic [31:0]  sent;
    logic [31:0]  gap;
  } expect_t;

  typedef struct packed {
    logic [127:0] data0;
    logic [127:0] data1;
    logic [31:0]  notice;
    logic [31:0]  bound;
  } report_t;

  // clock and resets
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
  end

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // design ports
  logic         rx_valid [2];
  logic         rx_first [2];
  logic         rx_last [2];
  logic [4:0]   rx_bytes [2];
  logic [8:0]   rx_conn [2];
  logic         rx_space [2];
  logic [255:0] rx_data [2];
  logic         rx0_ready;
  logic         rx1_ready;
  logic         ntc_valid;
  logic         ntc_ready;
  logic [95:0]  ntc_data;
  logic         evt0_valid;
  logic         evt1_valid;
  logic [127:0] evt0_data;
  logic [127:0] evt1_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_phase;
  logic [15:0]  scan_out;

  ack_tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_valid      (rx_valid[0]),
    .rx0_ready      (rx0_ready),
    .rx0_data       (rx_data[0]),
    .rx0_first      (rx_first[0]),
    .rx0_last       (rx_last[0]),
    .rx0_bytes      (rx_bytes[0]),
    .rx0_conn       (rx_conn[0]),
    .rx0_space      (rx_space[0]),
    .rx1_valid      (rx_valid[1]),
    .rx1_ready      (rx1_ready),
    .rx1_data       (rx_data[1]),
    .rx1_first      (rx_first[1]),
    .rx1_last       (rx_last[1]),
    .rx1_bytes      (rx_bytes[1]),
    .rx1_conn       (rx_conn[1]),
    .rx1_space      (rx_space[1]),
    .ntc_valid      (ntc_valid),
    .ntc_ready      (ntc_ready),
    .ntc_data       (ntc_data),
    .evt0_valid     (evt0_valid),
    .evt0_data      (evt0_data),
    .evt1_valid     (evt1_valid),
    .evt1_data      (evt1_data),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .axi_phase      (axi_phase),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // bench state
  item_t     rx0_queue [$];
  item_t     rx1_queue [$];
  item_t     notice_queue [$];
  axi_item_t axi_queue [$];
  expect_t   event0_queue [$];
  expect_t   event1_queue [$];
  report_t   report_queue [$];
  longint    frame0_accepted [$];
  longint    frame1_accepted [$];
  longint    notice_accepted [$];

  logic      presenting [SOURCES];
  logic      ready_seen [SOURCES];
  int        idle_left [SOURCES];
  int        hold_off;

  string     test_name;
  int        errors = 0;
  int        events_checked = 0;
  int        case_errors = 0;
  string     case_name = "";
  longint    segment_start;
  longint    last_activity;
  longint    limit_cycles = 200000;

  // resets requested by the case file
  longint    core_reset_at = -1;
  longint    core_reset_until = -1;
  longint    axi_reset_at = -1;
  longint    axi_reset_until = -1;
  longint    core_low_since = 0;
  longint    core_released_at = 0;
  longint    core_axi_edge = -1;
  longint    axi_low_since = 0;
  logic      ignore_events = 1'b0;
  longint    ignore_until = 0;

  // time base tracking
  logic      cycle_ticks = 1'b0;
  logic      show_rtt = 1'b0;
  logic      verbose = 1'b0;

  // event bookkeeping
  logic         report_second [2];
  logic [127:0] report_second_data [2];
  longint       last_event_cycle [2];

  // latency figures
  logic      latency_segment = 1'b0;
  int        latency_min [8][2];
  int        latency_max [8][2];
  int        latency_seen = 0;

  // throughput figure
  logic      measure_segment = 1'b0;
  int        measure_start;
  int        measure_length;
  longint    measure_first = -1;
  int        measure_count = 0;
  int        measured_per_kcycle = -1;

  // axi master
  logic      axi_busy = 1'b0;
  axi_item_t write_pending [$];
  axi_item_t read_pending [$];
  axi_item_t write_current;
  logic      write_phase = 1'b0;
  logic      aw_done;
  logic      w_done;
  int        aw_wait;
  int        w_wait;
  logic      awready_seen;
  logic      wready_seen;
  logic      arready_seen;
  logic      b_hold_started = 1'b0;
  logic      r_hold_started = 1'b0;
  int        b_hold;
  int        r_hold;
  int        axi_idle_left = 0;
  logic [31:0] last_read_data;
  longint    last_read_cycle;
  logic      previous_phase;
  logic [39:0] previous_axi_outputs;

  // reset probes
  localparam int PROBE_CORE = 1;
  localparam int PROBE_AXI = 2;
  localparam int PROBE_CORE_TIMEOUT = 1000;
  localparam int PROBE_AXI_TIMEOUT = 400;
  localparam int PROBE_QUIET = 4;
  localparam int NO_EDGE = 1000;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [7:0]  hold;
  } probe_item_t;

  probe_item_t probe_script [$];
  probe_item_t probe_queue [$];
  probe_item_t probe_item;
  int          probe_touched [$];
  logic        probe_master = 1'b0;
  int          probe_kind = 0;
  int          probe_length = 0;
  int          probe_phase = 0;
  int          probe_launch_edge = 0;
  int          probe_offset = 0;
  int          probe_offer = 0;
  longint      probe_zero = 0;
  string       probe_label = "";
  logic        probe_late_fall = 1'b0;
  logic        probe_busy = 1'b0;
  logic        probe_aw_taken;
  logic        probe_w_taken;
  logic        probe_accepted;
  int          probe_accept_edge;
  logic        probe_answered;
  int          probe_answer_edge;
  int          probe_hold;
  logic        probe_after_reset;
  logic        probe_new_answered;
  int          probe_early_accept;
  int          probe_early_answer;
  logic        probe_readback;
  logic [2:0]  probe_port_open;
  logic [2:0]  probe_axi_open;
  logic [15:0] probe_reported;
  logic [39:0] probe_outputs;
  logic [31:0] register_reset [int];
  logic [31:0] register_now [int];
  logic [31:0] register_after [int];
  logic [31:0] register_other [int];
  logic        register_other_valid [int];
  logic        register_known [int];

  // levels in the cycle that ended at the last rising edge of clk
  logic        last_awready = 1'b0;
  logic        last_wready = 1'b0;
  logic        last_arready = 1'b0;
  logic        last_bvalid = 1'b0;
  logic [1:0]  last_bresp = '0;
  logic        last_rvalid = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [1:0]  last_rresp = '0;

  // queues are kept apart because arrays of queues are not reliable in every simulator
  function automatic int source_size(input int s);
    case (s)
      0: return rx0_queue.size();
      1: return rx1_queue.size();
      default: return notice_queue.size();
    endcase
  endfunction

  function automatic item_t source_front(input int s);
    case (s)
      0: return rx0_queue[0];
      1: return rx1_queue[0];
      default: return notice_queue[0];
    endcase
  endfunction

  function automatic void source_pop(input int s);
    case (s)
      0: rx0_queue.delete(0);
      1: rx1_queue.delete(0);
      default: notice_queue.delete(0);
    endcase
  endfunction

  function automatic void source_push(input int s, input item_t item);
    case (s)
      0: rx0_queue.push_back(item);
      1: rx1_queue.push_back(item);
      default: notice_queue.push_back(item);
    endcase
  endfunction

  function automatic int event_size(input int o);
    return o == 0 ? event0_queue.size() : event1_queue.size();
  endfunction

  function automatic expect_t event_pop(input int o);
    expect_t item;
    if (o == 0) begin
      item = event0_queue[0];
      event0_queue.delete(0);
    end else begin
      item = event1_queue[0];
      event1_queue.delete(0);
    end
    return item;
  endfunction

  function automatic int accepted_size(input int d);
    return d == 0 ? frame0_accepted.size() : frame1_accepted.size();
  endfunction

  function automatic longint accepted_at(input int d, input int index);
    return d == 0 ? frame0_accepted[index] : frame1_accepted[index];
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at cycle %0d (%s): %s", cycle, case_name, message);
  endfunction

  // handshakes completed at the last rising edge
  task automatic retire_sources();
    for (int s = 0; s < SOURCES; s++) begin
      if (presenting[s] && ready_seen[s]) begin
        item_t item;
        item = source_front(s);
        source_pop(s);
        presenting[s] = 1'b0;
        last_activity = cycle;
        if (s == 0 && item.first)
          frame0_accepted.push_back(cycle);
        if (s == 1 && item.first)
          frame1_accepted.push_back(cycle);
        if (s == 2)
          notice_accepted.push_back(cycle);
      end
    end
  endtask

  task automatic drive_sources();
    for (int s = 0; s < SOURCES; s++) begin
      if (!presenting[s] && idle_left[s] > 0)
        idle_left[s]--;
      else if (!presenting[s] && hold_off == 0) begin
        while (source_size(s) > 0 && !presenting[s] && idle_left[s] == 0) begin
          if (source_front(s).kind == ITEM_IDLE) begin
            idle_left[s] = source_front(s).count - 1;
            source_pop(s);
            if (idle_left[s] < 0)
              idle_left[s] = 0;
            break;
          end else if (source_front(s).kind == ITEM_RESUME) begin
            source_pop(s);
          end else begin
            presenting[s] = 1'b1;
          end
        end
      end
    end
    for (int d = 0; d < 2; d++) begin
      rx_valid[d] = presenting[d];
      if (presenting[d]) begin
        item_t item;
        item = source_front(d);
        rx_first[d] = item.first;
        rx_last[d] = item.last;
        rx_bytes[d] = item.bytes;
        rx_conn[d] = item.conn;
        rx_space[d] = item.space;
        rx_data[d] = item.data;
      end
    end
    ntc_valid = presenting[2];
    if (presenting[2])
      ntc_data = notice_queue[0].data[95:0];
    ready_seen[0] = rx0_ready;
    ready_seen[1] = rx1_ready;
    ready_seen[2] = ntc_ready;
  endtask

  task automatic flush_source(input int s);
    presenting[s] = 1'b0;
    idle_left[s] = 0;
    while (source_size(s) > 0 && source_front(s).kind != ITEM_RESUME)
      source_pop(s);
    if (source_size(s) > 0)
      source_pop(s);
  endtask

  task automatic flush_axi();
    axi_busy = 1'b0;
    axi_idle_left = 0;
    write_pending.delete();
    read_pending.delete();
    write_phase = 1'b0;
    b_hold_started = 1'b0;
    r_hold_started = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (axi_queue.size() > 0 && axi_queue[0].kind != ITEM_RESUME)
      void'(axi_queue.pop_front());
    if (axi_queue.size() > 0)
      void'(axi_queue.pop_front());
  endtask

  function automatic logic axi_outstanding();
    return write_pending.size() > 0 || read_pending.size() > 0 || s_axi_arvalid;
  endfunction

  // axi master, stepped in the core cycle after each rising edge of clk_axi
  task automatic axi_step();
    if (s_axi_awvalid && awready_seen) begin
      aw_done = 1'b1;
      s_axi_awvalid = 1'b0;
    end
    if (s_axi_wvalid && wready_seen) begin
      w_done = 1'b1;
      s_axi_wvalid = 1'b0;
    end
    if (write_phase && aw_done && w_done)
      write_phase = 1'b0;
    if (s_axi_arvalid && arready_seen)
      s_axi_arvalid = 1'b0;

    // responses, each held off for the transfer's ready delay; one racing an AXI reset is lost
    s_axi_bready = 1'b1;
    if (s_axi_aresetn && s_axi_bvalid) begin
      if (write_pending.size() == 0 || (write_pending.size() == 1 && write_phase))
        fail("write response without a write in flight");
      else begin
        if (!b_hold_started) begin
          b_hold_started = 1'b1;
          b_hold = write_pending[0].ready_delay;
        end
        if (b_hold > 0) begin
          s_axi_bready = 1'b0;
          b_hold--;
        end else begin
          axi_item_t item;
          item = write_pending.pop_front();
          b_hold_started = 1'b0;
          if (s_axi_bresp !== item.response)
            fail($sformatf("write %03h: bresp %0d, expected %0d", item.address, s_axi_bresp, item.response));
          last_activity = cycle;
        end
      end
    end
    s_axi_rready = 1'b1;
    if (s_axi_aresetn && s_axi_rvalid) begin
      if (read_pending.size() == 0 || (read_pending.size() == 1 && s_axi_arvalid))
        fail("read response without a read in flight");
      else begin
        if (!r_hold_started) begin
          r_hold_started = 1'b1;
          r_hold = read_pending[0].ready_delay;
        end
        if (r_hold > 0) begin
          s_axi_rready = 1'b0;
          r_hold--;
        end else begin
          axi_item_t item;
          logic [31:0] expected;
          item = read_pending.pop_front();
          r_hold_started = 1'b0;
          expected = item.data & item.mask;
          if (s_axi_rresp !== item.response)
            fail($sformatf("read %03h: rresp %0d, expected %0d", item.address, s_axi_rresp, item.response));
          else if (item.at_least && !(s_axi_rdata >= item.data))
            fail($sformatf("read %03h: %0d, expected at least %0d", item.address, s_axi_rdata, item.data));
          else if (!item.at_least && (s_axi_rdata & item.mask) !== expected)
            fail($sformatf("read %03h: %08h, expected %08h under mask %08h", item.address, s_axi_rdata,
                           item.data, item.mask));
          if (verbose)
            $display("cycle %0d read %03h: %08h resp %0d", cycle, item.address, s_axi_rdata, s_axi_rresp);
          last_read_data = s_axi_rdata;
          last_read_cycle = cycle;
          last_activity = cycle;
        end
      end
    end

    // new transfers: one at a time, unless a transfer is marked to overlap those before it
    if (hold_off == 0) begin
      if (!axi_outstanding() && axi_idle_left > 0)
        axi_idle_left = axi_idle_left - 2;
      else
        while (axi_queue.size() > 0) begin
          axi_item_t item;
          item = axi_queue[0];
          if (item.kind == ITEM_RESUME) begin
            void'(axi_queue.pop_front());
          end else if (item.kind == ITEM_IDLE) begin
            if (axi_outstanding())
              break;
            void'(axi_queue.pop_front());
            axi_idle_left = item.count;
            break;
          end else if (axi_outstanding() && !item.overlap) begin
            break;
          end else if (item.kind == ITEM_TRANSFER) begin
            if (write_phase)
              break;
            void'(axi_queue.pop_front());
            write_pending.push_back(item);
            write_current = item;
            write_phase = 1'b1;
            aw_done = 1'b0;
            w_done = 1'b0;
            aw_wait = item.aw_delay;
            w_wait = item.w_delay;
          end else begin
            if (s_axi_arvalid)
              break;
            void'(axi_queue.pop_front());
            read_pending.push_back(item);
            s_axi_arvalid = 1'b1;
            s_axi_araddr = item.address;
          end
        end
    end

    // address and data of the write in progress, each after its own delay
    if (write_phase) begin
      if (!aw_done && !s_axi_awvalid) begin
        if (aw_wait > 0)
          aw_wait--;
        else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = write_current.address;
        end
      end
      if (!w_done && !s_axi_wvalid) begin
        if (w_wait > 0)
          w_wait--;
        else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = write_current.data;
          s_axi_wstrb = write_current.strobe;
        end
      end
    end
    axi_busy = axi_outstanding();
    awready_seen = s_axi_awready;
    wready_seen = s_axi_wready;
    arready_seen = s_axi_arready;
  endtask

  // expected events
  function automatic logic [127:0] with_rtt(input expect_t item, input int output_index);
    logic [127:0] data;
    data = item.data;
    if (data[EV_SAMPLE_VALID] && cycle_ticks) begin
      if ($signed(item.sent) < 0 || item.sent >= notice_accepted.size() ||
          item.frame >= accepted_size(output_index))
        fail("sample without a recorded send or arrival time");
      else
        data[EV_RTT +: 16] = 16'(accepted_at(output_index, item.frame) - notice_accepted[item.sent]);
    end
    return data;
  endfunction

  function automatic string describe(input logic [127:0] data);
    return $sformatf("kind %0d last %0d conn %0d space %0d base %08h sample %0d/%0d rtt %0d delay %0d newly %0d largest %0d pending %0d first_lost %0d mask %06h",
                     data[EV_KIND +: 3], data[EV_LAST], data[EV_CONN +: 9], data[EV_SPACE],
                     data[EV_BASE +: 32], data[EV_SAMPLE_VALID], data[EV_SAMPLE_DROPPED], data[EV_RTT +: 16],
                     data[EV_DELAY +: 16], data[EV_NEWLY_COUNT +: 9], data[EV_NEWLY_LARGEST +: 8],
                     data[EV_LOSS_PENDING], data[EV_LOST_FIRST +: 8], data[EV_LOST_MASK +: 22]);
  endfunction

  task automatic check_event(input int output_index, input logic [127:0] data);
    logic [2:0] kind;
    kind = data[EV_KIND +: 3];
    last_activity = cycle;
    events_checked++;

    if (report_second[output_index]) begin
      report_second[output_index] = 1'b0;
      if (data !== report_second_data[output_index])
        fail($sformatf("evt%0d second report event %032h, expected %032h", output_index, data,
                       report_second_data[output_index]));
      return;
    end

    if (kind == EVENT_REPORT0) begin
      report_t report;
      if (report_queue.size() == 0) begin
        fail($sformatf("evt%0d unexpected report %032h", output_index, data));
        return;
      end
      report = report_queue.pop_front();
      if (data !== report.data0)
        fail($sformatf("evt%0d report %032h, expected %032h", output_index, data, report.data0));
      if (report.bound != 0) begin
        if (report.notice >= notice_accepted.size())
          fail("report without a recorded notice");
        else if ($signed(report.bound) < 0) begin
          if (cycle - notice_accepted[report.notice] < -$signed(report.bound))
            fail($sformatf("report came %0d cycles after its notice, expected at least %0d",
                           cycle - notice_accepted[report.notice], -$signed(report.bound)));
        end else if (cycle - notice_accepted[report.notice] > report.bound)
          fail($sformatf("report took %0d cycles, bound %0d", cycle - notice_accepted[report.notice],
                         report.bound));
        else
          $display("report for conn %0d after %0d cycles", data[EV_CONN +: 9], cycle - notice_accepted[report.notice]);
      end
      report_second[output_index] = 1'b1;
      report_second_data[output_index] = report.data1;
      return;
    end

    if (event_size(output_index) == 0) begin
      fail($sformatf("evt%0d unexpected event: %s", output_index, describe(data)));
      return;
    end
    begin
      expect_t item;
      logic [127:0] expected;
      item = event_pop(output_index);
      expected = with_rtt(item, output_index);
      if (data !== expected) begin
        fail($sformatf("evt%0d mismatch\n    seen     %s\n    expected %s", output_index, describe(data),
                       describe(expected)));
      end else if (show_rtt && data[EV_SAMPLE_VALID]) begin
        $display("rtt sample conn %0d: %0d ticks", data[EV_CONN +: 9], data[EV_RTT +: 16]);
      end
      if ($signed(item.gap) < 0 && item.first && item.frame < accepted_size(output_index) &&
          cycle - accepted_at(output_index, item.frame) < -$signed(item.gap))
        fail($sformatf("evt%0d came %0d cycles after its first beat, expected at least %0d", output_index,
                       cycle - accepted_at(output_index, item.frame), -$signed(item.gap)));
      if ($signed(item.gap) > 0 && cycle - last_event_cycle[output_index] != item.gap)
        fail($sformatf("evt%0d came %0d cycles after the previous one, expected %0d", output_index,
                       cycle - last_event_cycle[output_index], item.gap));
      if (item.first && $signed(item.frame) >= 0) begin
        if (item.frame >= accepted_size(output_index))
          fail("event for a frame that was never accepted");
        else begin
          int latency;
          int bank;
          latency = int'(cycle - accepted_at(output_index, item.frame));
          bank = int'(data[EV_CONN +: 3]);
          if (latency_segment) begin
            if (latency_seen == 0 || latency < latency_min[bank][output_index] ||
                latency_min[bank][output_index] < 0)
              latency_min[bank][output_index] = latency;
            if (latency > latency_max[bank][output_index])
              latency_max[bank][output_index] = latency;
            latency_seen++;
            if (latency != LATENCY)
              fail($sformatf("bank %0d decoder %0d: first event after %0d cycles, expected %0d", bank,
                             output_index, latency, LATENCY));
          end
        end
      end
    end
  endtask

  task automatic monitor_events();
    logic valid [2];
    logic [127:0] data [2];
    valid[0] = evt0_valid;
    valid[1] = evt1_valid;
    data[0] = evt0_data;
    data[1] = evt1_data;
    for (int o = 0; o < 2; o++) begin
      if (valid[o] && o == 0 && measure_segment) begin
        if (measure_first < 0)
          measure_first = cycle;
        else if (cycle >= measure_first + measure_start && cycle < measure_first + measure_start + measure_length)
          measure_count++;
      end
      if (verbose && valid[o] === 1'b1)
        $display("cycle %0d evt%0d %s", cycle, o, describe(data[o]));
      if (ignore_events || cycle < ignore_until)
        continue;
      if (valid[o] === 1'b1) begin
        check_event(o, data[o]);
        last_event_cycle[o] = cycle;
      end else if (valid[o] !== 1'b0) begin
        fail($sformatf("evt%0d_valid is unknown", o));
      end else if (report_second[o]) begin
        report_second[o] = 1'b0;
        fail($sformatf("evt%0d second report event missing", o));
      end
    end
  endtask

  // readiness while in reset or initialising
  task automatic monitor_ready();
    logic core_blocked;
    logic axi_blocked;
    logic [39:0] axi_outputs;
    core_blocked = (!rst_n && cycle - core_low_since >= RESET_SETTLE) ||
                   (rst_n && cycle - core_released_at < INIT_MIN_CYCLES);
    // the AXI readys close at the first clk_axi edge after edge 0, which is edge 2 when clk_axi rose at edge 0
    if (previous_phase === 1'b1 && cycle >= core_low_since + 2 && core_axi_edge <= core_low_since)
      core_axi_edge = cycle;
    axi_blocked = (core_blocked && core_axi_edge > core_low_since) ||
                  (!s_axi_aresetn && cycle - axi_low_since >= AXI_RESET_SETTLE);
    if (core_blocked && (rx0_ready !== 1'b0 || rx1_ready !== 1'b0 || ntc_ready !== 1'b0))
      fail($sformatf("rx or notice ready not low in reset or initialisation (%b %b %b)", rx0_ready, rx1_ready,
                     ntc_ready));
    // events stop once the reset acts inside, from edge 2
    if (core_blocked && cycle >= core_low_since + 3 && (evt0_valid !== 1'b0 || evt1_valid !== 1'b0))
      fail($sformatf("event valid in reset or initialisation (%b %b)", evt0_valid, evt1_valid));
    if (axi_blocked && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("AXI ready not low in reset or initialisation");
    if (!s_axi_aresetn && cycle - axi_low_since >= AXI_RESET_SETTLE && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail("AXI response valid in AXI reset");
    if (cycle - core_low_since > RESET_SETTLE && axi_phase === previous_phase)
      fail("axi_phase stopped toggling");
    // AXI outputs change only at rising edges of clk_axi, which axi_phase marks in the cycle before
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
                   s_axi_rdata};
    if (rst_n && cycle - core_released_at > INIT_MIN_CYCLES && previous_phase === 1'b0 &&
        axi_outputs !== previous_axi_outputs)
      fail("AXI outputs changed at a core edge that axi_phase did not mark");
    previous_axi_outputs = axi_outputs;
    previous_phase = axi_phase;
  endtask

  // resets requested for this segment
  task automatic control_resets();
    if (core_reset_at >= 0 && cycle == core_reset_at) begin
      rst_n = 1'b0;
      core_low_since = cycle;
      for (int s = 0; s < SOURCES; s++)
        flush_source(s);
      hold_off = RESET_SETTLE;
      ignore_until = cycle + RESET_SETTLE;
      frame0_accepted.delete();
      frame1_accepted.delete();
      report_second[0] = 1'b0;
      report_second[1] = 1'b0;
      notice_accepted.delete();
      cycle_ticks = 1'b0;
    end
    if (core_reset_at >= 0 && cycle == core_reset_until) begin
      rst_n = 1'b1;
      core_released_at = cycle;
      ignore_events = 1'b0;
      core_reset_at = -1;
    end
    if (axi_reset_at >= 0 && cycle == axi_reset_at) begin
      s_axi_aresetn = 1'b0;
      axi_low_since = cycle;
      flush_axi();
      hold_off = AXI_RESET_SETTLE;
    end
    if (axi_reset_at >= 0 && cycle == axi_reset_until) begin
      s_axi_aresetn = 1'b1;
      axi_reset_at = -1;
    end
  endtask

  // reset probes

  // rising edges of clk_axi around a core reset, counted from edge 0
  function automatic logic probe_clock_edge(input int edge_index);
    if (probe_phase == 0)
      return (edge_index & 1) == 0;
    if (edge_index <= 1)
      return (edge_index & 1) == 1;
    return edge_index >= 4 && (edge_index & 1) == 0;
  endfunction

  function automatic void probe_fail(input string message);
    fail({probe_label, ": ", message});
  endfunction

  function automatic void probe_fail_once(input int check, input string message);
    if (!probe_reported[check]) begin
      probe_reported[check] = 1'b1;
      probe_fail(message);
    end
  endfunction

  function automatic void capture_levels();
    last_awready = s_axi_awready;
    last_wready = s_axi_wready;
    last_arready = s_axi_arready;
    last_bvalid = s_axi_bvalid;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
  endfunction

  // ready outputs, axi_phase and AXI4-Lite outputs against the reset table
  task automatic monitor_probe();
    int edge_index;
    logic [2:0] ports;
    logic [2:0] axi_ready;
    logic [39:0] outputs;
    string port_names [3];
    string axi_names [3];
    int close_edge;
    port_names = '{"rx0_ready", "rx1_ready", "ntc_ready"};
    axi_names = '{"s_axi_awready", "s_axi_wready", "s_axi_arready"};
    if (probe_kind == 0)
      return;
    edge_index = int'(cycle - probe_zero);
    ports = {ntc_ready, rx1_ready, rx0_ready};
    axi_ready = {s_axi_arready, s_axi_wready, s_axi_awready};
    outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
               s_axi_rdata};

    if (probe_kind == PROBE_AXI) begin
      if (edge_index < -2)
        return;
      if (ports !== 3'b111)
        probe_fail_once(0, $sformatf("decoder or notice ready %b at edge %0d of an AXI4-Lite reset", ports,
                                     edge_index));
      if (edge_index >= 2 && edge_index < 2 * (probe_length + 2) && axi_ready !== 3'b000)
        probe_fail_once(1, $sformatf("AXI ready %b at a%0d, low from a1 to a%0d", axi_ready, edge_index / 2,
                                     probe_length + 2));
      if (edge_index >= 2 && !probe_new_answered && !(probe_busy && probe_after_reset && probe_accepted) &&
          (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        probe_fail_once(2, $sformatf("bvalid %b rvalid %b at a%0d, before a new transfer is answered", s_axi_bvalid,
                                     s_axi_rvalid, edge_index / 2));
      return;
    end

    if (edge_index < -1)
      return;
    if (axi_phase !== probe_clock_edge(edge_index + 1))
      probe_fail_once(3, $sformatf("axi_phase %b in the cycle ending at edge %0d, where clk_axi %s", axi_phase,
                                   edge_index + 1, probe_clock_edge(edge_index + 1) ? "rises" : "does not rise"));
    if (edge_index >= 0 && outputs !== probe_outputs && !probe_clock_edge(edge_index))
      probe_fail_once(4, $sformatf("AXI4-Lite outputs changed at edge %0d, where clk_axi does not rise", edge_index));
    probe_outputs = outputs;

    // low from the table's edge until initialisation ends, with no rise in between
    close_edge = probe_phase == 0 ? 2 : 1;
    for (int p = 0; p < 3; p++) begin
      if (edge_index >= 1 && !probe_port_open[p]) begin
        if (ports[p] === 1'b1 && edge_index >= probe_length - 1 + INIT_MIN_CYCLES)
          probe_port_open[p] = 1'b1;
        else if (ports[p] !== 1'b0)
          probe_fail_once(5 + p, $sformatf("%s %b at edge %0d, low from edge 1 until initialisation ends",
                                           port_names[p], ports[p], edge_index));
      end
      if (edge_index >= close_edge && !probe_axi_open[p]) begin
        if (axi_ready[p] === 1'b1 && edge_index >= probe_length - 1 + INIT_MIN_CYCLES)
          probe_axi_open[p] = 1'b1;
        else if (axi_ready[p] !== 1'b0)
          probe_fail_once(8 + p, $sformatf("%s %b at edge %0d, low from edge %0d until initialisation ends",
                                           axi_names[p], axi_ready[p], edge_index, close_edge));
      end
    end
  endtask

  // s_axi_aresetn of an AXI4-Lite probe, and the master's valids with it
  function automatic void probe_axi_fall();
    s_axi_aresetn = 1'b0;
    axi_low_since = cycle;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endfunction

  // rst_n of a core probe
  task automatic probe_control();
    // a late fall is driven here because the probe master steps only after clk_axi edges
    if (probe_kind == PROBE_AXI && probe_late_fall && cycle == probe_zero - 1)
      probe_axi_fall();
    if (probe_kind != PROBE_CORE)
      return;
    if (cycle == probe_zero - 1) begin
      rst_n = 1'b0;
      core_low_since = cycle;
      hold_off = probe_offer + 1;
      frame0_accepted.delete();
      frame1_accepted.delete();
      notice_accepted.delete();
      report_second[0] = 1'b0;
      report_second[1] = 1'b0;
      cycle_ticks = 1'b0;
      foreach (register_reset[address])
        register_after[address] = register_reset[address];
    end
    if (cycle == probe_zero - 1 + probe_length) begin
      rst_n = 1'b1;
      core_released_at = cycle;
    end
  endtask

  function automatic void probe_accept(input int edge_index);
    probe_accepted = 1'b1;
    probe_accept_edge = edge_index;
    if (!probe_after_reset)
      probe_early_accept = edge_index;
    last_activity = cycle;
  endfunction

  // what a register may read, from the edges at which the read was accepted and answered
  function automatic void probe_check_read(input logic [11:0] address, input logic [31:0] data);
    logic open;
    open = probe_accept_edge > probe_length + INIT_MIN_CYCLES;
    if ((probe_kind == PROBE_AXI || probe_accept_edge < 0) && !register_known[address]) begin
      probe_fail($sformatf("read %03h accepted at edge %0d: no value known to compare with", address,
                           probe_accept_edge));
      return;
    end
    if (probe_kind == PROBE_AXI) begin
      if (register_other_valid[address] && data === register_other[address]) begin
        register_now[address] = data;
        register_other_valid[address] = 1'b0;
      end else if (data !== register_now[address])
        probe_fail($sformatf("read %03h accepted at a%0d: %08h, expected %08h%s", address, probe_accept_edge / 2,
                             data, register_now[address], register_other_valid[address] ?
                             $sformatf(" or %08h", register_other[address]) : ""));
      else
        register_other_valid[address] = 1'b0;
    end else if (probe_accept_edge < 0 && probe_answer_edge < 0) begin
      if (data !== register_now[address])
        probe_fail($sformatf("read %03h accepted at edge %0d, answered at edge %0d: %08h, expected %08h", address,
                             probe_accept_edge, probe_answer_edge, data, register_now[address]));
    end else if (probe_accept_edge < 0) begin
      if (data !== register_now[address] && data !== register_reset[address])
        probe_fail($sformatf("read %03h accepted at edge %0d, answered at edge %0d: %08h, expected %08h%s", address,
                             probe_accept_edge, probe_answer_edge, data, register_now[address],
                             register_now[address] == register_reset[address] ? "" :
                             $sformatf(" or the reset value %08h", register_reset[address])));
    end else if (!open) begin
      if (data !== register_reset[address])
        probe_fail($sformatf("read %03h accepted at edge %0d: %08h, expected the reset value %08h", address,
                             probe_accept_edge, data, register_reset[address]));
    end else if (data !== register_after[address])
      probe_fail($sformatf("read %03h accepted at edge %0d: %08h, expected %08h", address, probe_accept_edge, data,
                           register_after[address]));
  endfunction

  function automatic void probe_response(input logic write, input int edge_index);
    logic [11:0] address;
    if (!probe_busy || !probe_accepted || probe_item.write != write) begin
      if (write)
        probe_fail($sformatf("write response at edge %0d without a write in flight", edge_index));
      else
        probe_fail($sformatf("read response at edge %0d without a read in flight", edge_index));
      return;
    end
    last_activity = cycle;
    probe_busy = 1'b0;
    address = probe_item.address;
    if (verbose)
      $display("cycle %0d probe %0s %03h accepted at edge %0d, answered at edge %0d, taken at edge %0d: %08h", cycle,
               write ? "write" : "read", address, probe_accept_edge, probe_answer_edge, edge_index,
               write ? probe_item.data : last_rdata);
    if (!register_reset.exists(address)) begin
      probe_fail($sformatf("transfer to %03h, which has no register line", address));
      return;
    end
    if (!write) begin
      if (last_rresp !== 2'b00)
        probe_fail($sformatf("read %03h: rresp %0d", address, last_rresp));
      probe_check_read(address, last_rdata);
      return;
    end
    if (last_bresp !== 2'b00)
      probe_fail($sformatf("write %03h: bresp %0d", address, last_bresp));

    // a write accepted while the core reset holds the ready outputs low has no effect
    if (probe_kind == PROBE_AXI) begin
      register_now[address] = probe_item.data;
      register_other_valid[address] = 1'b0;
    end else if (probe_accept_edge < 0)
      register_now[address] = probe_item.data;
    else if (probe_accept_edge > probe_length + INIT_MIN_CYCLES)
      register_after[address] = probe_item.data;
  endfunction

  // sequential master for the probes, stepped after each clk_axi edge that axi_phase marked
  task automatic probe_step();
    int edge_index;
    edge_index = int'(cycle - probe_zero);

    // handshakes at the edge just passed
    if (s_axi_awvalid && last_awready) begin
      s_axi_awvalid = 1'b0;
      probe_aw_taken = 1'b1;
    end
    if (s_axi_wvalid && last_wready) begin
      s_axi_wvalid = 1'b0;
      probe_w_taken = 1'b1;
    end
    if (probe_busy && probe_item.write && !probe_accepted && probe_aw_taken && probe_w_taken)
      probe_accept(edge_index);
    if (s_axi_arvalid && last_arready) begin
      s_axi_arvalid = 1'b0;
      if (probe_busy && !probe_item.write && !probe_accepted)
        probe_accept(edge_index);
    end
    if (probe_kind == PROBE_AXI && edge_index >= 2 && probe_busy && !probe_after_reset) begin
      if (last_bvalid === 1'b1 && s_axi_bready)
        probe_fail_once(14, $sformatf("write response taken at a%0d for a transfer lost at a0", edge_index / 2));
      if (last_rvalid === 1'b1 && s_axi_rready)
        probe_fail_once(15, $sformatf("read response taken at a%0d for a transfer lost at a0", edge_index / 2));
    end
    if (last_bvalid === 1'b1 && s_axi_bready)
      probe_response(1'b1, edge_index);
    if (last_rvalid === 1'b1 && s_axi_rready)
      probe_response(1'b0, edge_index);

    // an offered response stays until it is taken, or until a0 of an AXI4-Lite reset, where both valids fall
    if (!(probe_kind == PROBE_AXI && edge_index >= 0)) begin
      if (last_bvalid === 1'b1 && !s_axi_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp))
        probe_fail_once(11, $sformatf("write response withdrawn at edge %0d before it was taken", edge_index));
      if (last_rvalid === 1'b1 && !s_axi_rready &&
          (s_axi_rvalid !== 1'b1 || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp))
        probe_fail_once(12, $sformatf("read response changed at edge %0d before it was taken", edge_index));
    end
    if (probe_kind == PROBE_AXI && edge_index == 0 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      probe_fail_once(13, $sformatf("bvalid %b rvalid %b in the cycle from a0, low from a0", s_axi_bvalid,
                                    s_axi_rvalid));

    // AXI4-Lite reset: valids drop with s_axi_aresetn, and a transfer still in flight at a1 is lost
    if (probe_kind == PROBE_AXI) begin
      if (edge_index == -2 && !probe_late_fall)
        probe_axi_fall();
      if (edge_index == 2 * (probe_length - 1))
        s_axi_aresetn = 1'b1;
      if (edge_index == 2 && probe_busy) begin
        if (probe_item.write && (probe_aw_taken || probe_w_taken)) begin
          register_other[probe_item.address] = probe_item.data;
          register_other_valid[probe_item.address] = 1'b1;
        end
        probe_busy = 1'b0;
      end
      if (edge_index == 2 * probe_length) begin
        probe_item_t first_read;
        first_read = '0;
        first_read.address = 12'h000;
        probe_queue.push_front(first_read);
      end
    end

    // read back every register the script touched once the ports are open again
    if (!probe_readback && !probe_busy && probe_queue.size() == 0 &&
        (probe_kind == PROBE_AXI ? edge_index >= 2 * probe_length : probe_port_open == 3'b111)) begin
      foreach (probe_touched[i]) begin
        probe_item_t read;
        read = '0;
        read.address = probe_touched[i][11:0];
        probe_queue.push_back(read);
      end
      probe_readback = 1'b1;
    end

    // next transfer
    if (!probe_busy && probe_queue.size() > 0 && s_axi_aresetn && edge_index >= probe_launch_edge &&
        (probe_kind == PROBE_CORE || edge_index < -2 || edge_index >= 2 * probe_length)) begin
      probe_item = probe_queue.pop_front();
      if (probe_item.write)
        probe_item.data = probe_item.data + probe_offset;
      probe_busy = 1'b1;
      probe_aw_taken = 1'b0;
      probe_w_taken = 1'b0;
      probe_accepted = 1'b0;
      probe_answered = 1'b0;
      probe_hold = probe_item.hold;
      probe_after_reset = probe_kind == PROBE_AXI && edge_index >= 0;
      if (probe_item.write) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = probe_item.address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = probe_item.data;
        s_axi_wstrb = 4'hf;
      end else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = probe_item.address;
      end
    end

    // response ready, held off for the transfer's hold count once the response is offered
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (probe_busy && probe_accepted && probe_hold > 0 &&
        (probe_item.write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) begin
      if (probe_item.write)
        s_axi_bready = 1'b0;
      else
        s_axi_rready = 1'b0;
      probe_hold--;
    end
  endtask

  // edge at which the response of the transfer in flight was first offered
  function automatic void probe_track();
    if (probe_kind != 0 && probe_busy && probe_accepted && !probe_answered &&
        (probe_item.write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) begin
      probe_answered = 1'b1;
      probe_answer_edge = int'(cycle - probe_zero);
      if (probe_after_reset)
        probe_new_answered = 1'b1;
      else
        probe_early_answer = probe_answer_edge;
    end
  endfunction

  function automatic void probe_begin(input int kind, input string label);
    if (axi_busy || axi_queue.size() > 0 || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)
      fail("reset probe started while the AXI4-Lite master is busy");
    probe_kind = kind;
    probe_label = label;
    probe_master = 1'b1;
    probe_queue = probe_script;
    probe_busy = 1'b0;
    probe_readback = 1'b0;
    probe_new_answered = 1'b0;
    probe_after_reset = 1'b0;
    probe_early_accept = NO_EDGE;
    probe_early_answer = NO_EDGE;
    probe_port_open = '0;
    probe_axi_open = '0;
    probe_reported = '0;
    probe_touched.delete();
    foreach (probe_script[i]) begin
      int found [$];
      found = probe_touched.find_index(x) with (x == int'(probe_script[i].address));
      if (found.size() == 0)
        probe_touched.push_back(int'(probe_script[i].address));
    end
  endfunction

  function automatic logic probe_finished(input int quiet);
    if (probe_busy || probe_queue.size() > 0 || !probe_readback)
      return 1'b0;
    if (probe_kind == PROBE_CORE && (probe_port_open != 3'b111 || probe_axi_open != 3'b111))
      return 1'b0;
    for (int s = 0; s < SOURCES; s++)
      if (presenting[s] || source_size(s) > 0 || idle_left[s] > 0)
        return 1'b0;
    if (event_size(0) > 0 || event_size(1) > 0 || report_queue.size() > 0 || report_second[0] || report_second[1])
      return 1'b0;
    return cycle - last_activity >= quiet;
  endfunction

  task automatic probe_run(input int quiet);
    longint start;
    logic timed_out;
    int timeout;
    timeout = probe_kind == PROBE_CORE ? PROBE_CORE_TIMEOUT : PROBE_AXI_TIMEOUT;
    start = cycle;
    timed_out = 1'b0;
    last_activity = cycle;
    do begin
      step();
      if (cycle - start > timeout) begin
        probe_fail($sformatf("timed out: transfer in flight %b accepted %b, %0d queued, ports open %b, AXI open %b, rx %0d %0d notices %0d, events %0d %0d reports %0d",
                             probe_busy, probe_accepted, probe_queue.size(), probe_port_open,
                             probe_axi_open, source_size(0), source_size(1), source_size(2), event_size(0),
                             event_size(1), report_queue.size()));
        for (int s = 0; s < SOURCES; s++) begin
          while (source_size(s) > 0)
            source_pop(s);
          presenting[s] = 1'b0;
          idle_left[s] = 0;
        end
        event0_queue.delete();
        event1_queue.delete();
        report_queue.delete();
        probe_queue.delete();
        probe_busy = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_aresetn = 1'b1;
        rst_n = 1'b1;
        timed_out = 1'b1;
        break;
      end
    end while (!probe_finished(quiet));
    if (probe_kind == PROBE_CORE)
      foreach (register_reset[address]) begin
        register_now[address] = register_after[address];
        register_other_valid[address] = 1'b0;
        register_known[address] = 1'b1;
      end
    if (timed_out)
      foreach (probe_touched[i])
        register_known[probe_touched[i]] = 1'b0;
    probe_kind = 0;
    probe_master = 1'b0;
    hold_off = 0;
  endtask

  // core reset of length edges, edge 0 a rising edge of clk_axi for phase 0; the queued beats and notices are first
  // sampled at edge offer, and the first probe transfer at edge first, or at the first clk_axi edge after offer
  task automatic core_probe(input int length, input int phase, input int offer, input int first, input int quiet);
    int launch;
    longint drop;
    string clock_text;
    string request_text;
    probe_phase = phase;
    if (first == NO_EDGE) begin
      launch = offer - 1 > 1 ? offer - 1 : 1;
      while (!probe_clock_edge(launch))
        launch++;
      request_text = $sformatf("ports offered from edge %0d", offer);
    end else begin
      launch = first - 1;
      while (!probe_clock_edge(launch))
        launch--;
      request_text = $sformatf("first request sampled at edge %0d", first);
    end
    if (phase == 0)
      clock_text = "rising";
    else
      clock_text = "not rising";
    probe_begin(PROBE_CORE, $sformatf("%0d-edge core reset, clk_axi %s at edge 0, %s", length, clock_text,
                                      request_text));
    probe_length = length;
    probe_launch_edge = launch;
    probe_offer = offer;
    probe_offset = 0;
    hold_off = 1 << 20;

    // edge 0 far enough ahead for the first request, on the wanted phase of clk_axi
    drop = cycle + (launch < -8 ? 2 - launch : 10);
    if ((axi_phase === 1'b1) != ((phase == 0) == ((drop - cycle) % 2 == 0)))
      drop++;
    probe_zero = drop + 1;
    probe_run(quiet);
  endtask

  // AXI4-Lite reset of length clk_axi edges, with a0 at delay clk_axi periods after the probe transfers start
  task automatic axi_probe(input int length, input int delay);
    longint launch;
    probe_begin(PROBE_AXI, $sformatf("%0d-edge AXI4-Lite reset, a0 %0d clk_axi periods after the first request%s",
                                     length, delay + 2, probe_late_fall ? ", pin falling after edge -1" : ""));
    probe_length = length;
    probe_launch_edge = -2 * (delay + 2);
    probe_offset = delay;
    launch = (axi_phase === 1'b1 ? cycle + 1 : cycle + 2) + 2;
    probe_zero = launch - probe_launch_edge;
    probe_run(PROBE_QUIET);
  endtask

  // AXI4-Lite resets as axisweep for a single transfer, whose response must fall due at a0 in one round; the
  // edges from acceptance to response are taken from the rounds answered before a0
  task automatic response_sweep(input int length, input int first, input int last);
    int accepted [$];
    int latency;
    logic due;
    if (probe_script.size() != 1) begin
      fail("axiresponse takes exactly one probe transfer");
      return;
    end
    latency = NO_EDGE;
    for (int delay = first; delay <= last; delay++) begin
      axi_probe(length, delay);
      accepted.push_back(probe_early_accept);
      if (probe_early_accept != NO_EDGE && probe_early_answer < 0) begin
        if (latency != NO_EDGE && probe_early_answer - probe_early_accept != latency)
          fail($sformatf("response %0d core edges after acceptance, %0d in an earlier round",
                         probe_early_answer - probe_early_accept, latency));
        latency = probe_early_answer - probe_early_accept;
      end
    end
    due = 1'b0;
    foreach (accepted[i])
      if (latency != NO_EDGE && accepted[i] != NO_EDGE && accepted[i] + latency == 0) begin
        due = 1'b1;
        if (verbose)
          $display("response due at a0 with a0 %0d clk_axi periods after the request", first + i + 2);
      end
    if (latency == NO_EDGE)
      fail("no round was answered before a0, so no response is known to fall due at a0");
    else if (!due)
      fail($sformatf("no round had its response due at a0 (%0d core edges from acceptance)", latency));
  endtask

  // core reset of length edges with the queued notice accepted at edge accept_edge, at or before edge 0; the
  // registers of the probe script are read once initialisation has ended
  task automatic notice_probe(input int length, input int phase, input int accept_edge);
    longint drop;
    int taken;
    string clock_text;
    probe_phase = phase;
    if (phase == 0)
      clock_text = "rising";
    else
      clock_text = "not rising";
    probe_begin(PROBE_CORE, $sformatf("%0d-edge core reset, clk_axi %s at edge 0, notice accepted at edge %0d",
                                      length, clock_text, accept_edge));
    probe_queue.delete();
    probe_length = length;
    probe_launch_edge = 0;
    probe_offer = 0;
    probe_offset = 0;

    drop = cycle + 10 - accept_edge;
    if ((axi_phase === 1'b1) != ((phase == 0) == ((drop - cycle) % 2 == 0)))
      drop++;
    probe_zero = drop + 1;
    hold_off = int'(probe_zero + accept_edge - 1 - cycle);

    // nothing may be offered after edge 0, so a notice still waiting there is withdrawn
    taken = NO_EDGE;
    while (cycle < probe_zero) begin
      step();
      if (taken == NO_EDGE && source_size(2) == 0)
        taken = int'(cycle - probe_zero);
    end
    if (taken == NO_EDGE) begin
      probe_fail("notice not accepted by edge 0");
      flush_source(2);
      ntc_valid = 1'b0;
    end else if (taken != accept_edge)
      probe_fail($sformatf("notice accepted at edge %0d", taken));
    probe_run(QUIET_CYCLES);
  endtask

  task automatic notice_sweep(input int length, input int first, input int last);
    item_t notices [$];
    notices = notice_queue;
    notice_queue.delete();
    if (notices.size() == 0 || source_size(0) > 0 || source_size(1) > 0 || last > 0) begin
      fail("rstnotice takes queued notices only, accepted at or before edge 0");
      return;
    end
    for (int edge_index = first; edge_index <= last; edge_index++) begin
      for (int i = 0; i < notices.size() - 1; i++)
        notice_queue.push_back(notices[i]);
      run_segment(PROBE_CORE_TIMEOUT);
      notice_queue.push_back(notices[notices.size() - 1]);
      notice_probe(length, edge_index & 1, edge_index);
    end
  endtask

  task automatic step();
    logic marked;
    @(negedge clk);
    if (cycle > limit_cycles) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end

    // the masters act after each rising edge of clk_axi, which axi_phase marked in the cycle that ended there
    marked = previous_phase === 1'b1;
    retire_sources();
    monitor_events();
    monitor_ready();
    monitor_probe();
    control_resets();
    probe_control();
    if (hold_off > 0)
      hold_off--;
    drive_sources();
    if (marked && probe_master)
      probe_step();
    else if (marked)
      axi_step();
    probe_track();
    capture_levels();
  endtask

  function automatic logic segment_done();
    if (core_reset_at >= 0 || axi_reset_at >= 0 || axi_busy || axi_queue.size() > 0 || axi_idle_left > 0)
      return 1'b0;
    for (int s = 0; s < SOURCES; s++)
      if (presenting[s] || source_size(s) > 0 || idle_left[s] > 0)
        return 1'b0;
    if (event_size(0) > 0 || event_size(1) > 0 || report_queue.size() > 0)
      return 1'b0;
    if (report_second[0] || report_second[1])
      return 1'b0;
    return cycle - last_activity >= QUIET_CYCLES;
  endfunction

  task automatic run_segment(input int timeout);
    segment_start = cycle;
    last_activity = cycle;
    if (core_reset_at >= 0) begin
      core_reset_until = segment_start + core_reset_at + core_reset_until;
      core_reset_at = segment_start + core_reset_at;
    end
    if (axi_reset_at >= 0) begin
      axi_reset_until = segment_start + axi_reset_at + axi_reset_until;
      axi_reset_at = segment_start + axi_reset_at;
    end
    do begin
      step();
      if (cycle - segment_start > timeout) begin
        fail($sformatf("segment timed out: rx0 %0d rx1 %0d notices %0d axi %0d, expected events %0d %0d reports %0d",
                       source_size(0), source_size(1), source_size(2),
                       axi_queue.size() + write_pending.size() + read_pending.size(), event_size(0), event_size(1),
                       report_queue.size()));
        finish_run();
      end
    end while (!segment_done());
    if (measure_segment) begin
      measured_per_kcycle = measure_count * 1000 / measure_length;
      measure_segment = 1'b0;
    end
    latency_segment = 1'b0;
    show_rtt = 1'b0;
  endtask

  // the time base ticks every cycle once TICK_CYCLES = 1 has taken effect
  task automatic time_sync();
    logic [31:0] previous_value;
    longint previous_cycle;
    axi_item_t read;
    read = '0;
    read.kind = ITEM_READ;
    read.address = 12'h020;
    previous_cycle = -1;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      axi_queue.push_back(read);
      do
        step();
      while (axi_busy || axi_queue.size() > 0);
      if (previous_cycle >= 0 && last_read_data != previous_value &&
          16'(last_read_data - previous_value) == 16'(last_read_cycle - previous_cycle)) begin
        cycle_ticks = 1'b1;
        return;
      end
      previous_value = last_read_data;
      previous_cycle = last_read_cycle;
    end
    fail("time base never ticked once per cycle");
  endtask

  task automatic close_case();
    if (case_name != "")
      $display("CASE %s %s", case_name, errors == case_errors ? "pass" : "fail");
    case_errors = errors;
  endtask

  task automatic finish_run();
    close_case();
    if (latency_seen > 0) begin
      int overall_min;
      int overall_max;
      overall_min = 1 << 30;
      overall_max = 0;
      for (int b = 0; b < 8; b++)
        for (int d = 0; d < 2; d++)
          if (latency_max[b][d] > 0) begin
            $display("latency bank %0d decoder %0d: %0d", b, d, latency_max[b][d]);
            if (latency_min[b][d] != latency_max[b][d])
              $display("latency bank %0d decoder %0d: minimum %0d", b, d, latency_min[b][d]);
            overall_min = latency_min[b][d] < overall_min ? latency_min[b][d] : overall_min;
            overall_max = latency_max[b][d] > overall_max ? latency_max[b][d] : overall_max;
          end else
            fail($sformatf("no latency measured for bank %0d decoder %0d", b, d));
      $display("FIGURE latency_max_cycles %0d", overall_max);
      $display("FIGURE latency_min_cycles %0d", overall_min);
    end
    if (measured_per_kcycle >= 0)
      $display("FIGURE decoder_updates_per_kcycle %0d", measured_per_kcycle);
    $display("events checked %0d, cycles %0d", events_checked, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
    wait (1'b0);
  endtask

  // runs that go on with a second case file after their own
  function automatic string follower(input string name);
    case (name)
      "core_reset": return "core_reset_ports";
      "axi_reset": return "axi_reset_ports";
      "axi_reset_ports": return "axi_reset_responses";
      "axi_reset_responses": return "axi_reset_late_fall";
      "core_reset_ports": return "core_reset_overflow";
      default: return "";
    endcase
  endfunction

  // case file
  initial begin
    int file;
    string next_file;
    int length;
    int phase;
    int hold;
    probe_item_t probe;
    string line;
    string command;
    string operation;
    int number;
    int first;
    int last;
    int bytes;
    int conn;
    int space;
    int count;
    int frame;
    int sent;
    int gap;
    int bound;
    int notice;
    int response;
    int overlap;
    int aw_delay;
    int w_delay;
    int ready_delay;
    logic [255:0] wide;
    logic [127:0] data0;
    logic [127:0] data1;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [3:0] strobe;
    item_t item;
    axi_item_t axi_item;
    expect_t expected;
    report_t report;

    for (int s = 0; s < SOURCES; s++) begin
      presenting[s] = 1'b0;
      ready_seen[s] = 1'b0;
      idle_left[s] = 0;
    end
    for (int d = 0; d < 2; d++) begin
      rx_valid[d] = 1'b0;
      rx_first[d] = 1'b0;
      rx_last[d] = 1'b0;
      rx_bytes[d] = '0;
      rx_conn[d] = '0;
      rx_space[d] = 1'b0;
      rx_data[d] = '0;
      report_second[d] = 1'b0;
      last_event_cycle[d] = 0;
    end
    for (int b = 0; b < 8; b++)
      for (int d = 0; d < 2; d++) begin
        latency_min[b][d] = -1;
        latency_max[b][d] = 0;
      end
    ntc_valid = 1'b0;
    ntc_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    hold_off = 0;
    previous_phase = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    void'($value$plusargs("limit=%d", limit_cycles));
    verbose = $test$plusargs("verbose");
    file = $fopen({"tests/cases/", test_name, ".txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot read tests/cases/%s.txt", test_name);
      $finish;
    end

    // both resets from the start; nothing is driven until the reset has acted
    core_low_since = 0;
    axi_low_since = 0;
    core_reset_at = 0;
    core_reset_until = 16;
    axi_reset_at = 0;
    axi_reset_until = 16;
    ignore_events = 1'b1;
    do
      step();
    while (core_reset_at >= 0);

    next_file = follower(test_name);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n")
        continue;
      command = "";
      void'($sscanf(line, "%s", command));
      item = '0;
      axi_item = '0;
      expected = '0;
      case (command)
        "case": begin
          close_case();
          void'($sscanf(line, "%s %s", command, case_name));
        end
        "beat": begin
          void'($sscanf(line, "%s %d %d %d %d %d %d %h", command, number, first, last, bytes, conn, space, wide));
          item.kind = ITEM_TRANSFER;
          item.first = first[0];
          item.last = last[0];
          item.bytes = bytes[4:0];
          item.conn = conn[8:0];
          item.space = space[0];
          item.data = wide;
          source_push(number, item);
        end
        "ntc": begin
          void'($sscanf(line, "%s %h", command, wide));
          item.kind = ITEM_TRANSFER;
          item.data = wide;
          source_push(2, item);
        end
        "idle": begin
          void'($sscanf(line, "%s %d %d", command, number, count));
          if (number == AXI) begin
            axi_item.kind = ITEM_IDLE;
            axi_item.count = count;
            axi_queue.push_back(axi_item);
          end else begin
            item.kind = ITEM_IDLE;
            item.count = count;
            source_push(number, item);
          end
        end
        "resume": begin
          void'($sscanf(line, "%s %d", command, number));
          if (number == AXI) begin
            axi_item.kind = ITEM_RESUME;
            axi_queue.push_back(axi_item);
          end else begin
            item.kind = ITEM_RESUME;
            source_push(number, item);
          end
        end
        "evt": begin
          void'($sscanf(line, "%s %d %d %d %d %d %h", command, number, frame, first, sent, gap, data0));
          expected.data = data0;
          expected.frame = frame;
          expected.first = first[0];
          expected.sent = sent;
          expected.gap = gap;
          if (number == 0)
            event0_queue.push_back(expected);
          else
            event1_queue.push_back(expected);
        end
        "rep": begin
          void'($sscanf(line, "%s %d %d %h %h", command, notice, bound, data0, data1));
          report.data0 = data0;
          report.data1 = data1;
          report.notice = notice;
          report.bound = bound;
          report_queue.push_back(report);
        end
        "axiw": begin
          overlap = 0;
          aw_delay = 0;
          w_delay = 0;
          ready_delay = 0;
          void'($sscanf(line, "%s %h %h %h %d %d %d %d %d", command, address, value, strobe, response, overlap,
                        aw_delay, w_delay, ready_delay));
          axi_item.overlap = overlap[0];
          axi_item.aw_delay = aw_delay[7:0];
          axi_item.w_delay = w_delay[7:0];
          axi_item.ready_delay = ready_delay[7:0];
          axi_item.kind = ITEM_TRANSFER;
          axi_item.address = address[11:0];
          axi_item.data = value;
          axi_item.strobe = strobe;
          axi_item.response = response[1:0];
          axi_queue.push_back(axi_item);
        end
        "axir": begin
          overlap = 0;
          ready_delay = 0;
          void'($sscanf(line, "%s %h %s %h %h %d %d %d", command, address, operation, value, mask, response, overlap,
                        ready_delay));
          axi_item.overlap = overlap[0];
          axi_item.ready_delay = ready_delay[7:0];
          axi_item.kind = ITEM_READ;
          axi_item.address = address[11:0];
          axi_item.data = value;
          axi_item.mask = mask;
          axi_item.at_least = operation == "ge";
          axi_item.response = response[1:0];
          axi_queue.push_back(axi_item);
        end
        "rstcore": begin
          void'($sscanf(line, "%s %d %d", command, first, count));
          core_reset_at = first;
          core_reset_until = count;
        end
        "rstaxi": begin
          void'($sscanf(line, "%s %d %d", command, first, count));
          axi_reset_at = first;
          axi_reset_until = count;
        end
        "ignore": ignore_events = 1'b1;
        "latency": latency_segment = 1'b1;
        "showrtt": show_rtt = 1'b1;
        "measure": begin
          void'($sscanf(line, "%s %d %d", command, measure_start, measure_length));
          measure_segment = 1'b1;
          measure_first = -1;
          measure_count = 0;
        end
        "timesync": time_sync();
        "run": begin
          void'($sscanf(line, "%s %d", command, count));
          run_segment(count);
        end
        // register ADDRESS RESET: a register the reset probes read, with its reset value
        "register": begin
          void'($sscanf(line, "%s %h %h", command, address, value));
          register_reset[int'(address[11:0])] = value;
          if (!register_known.exists(int'(address[11:0])))
            register_known[int'(address[11:0])] = 1'b0;
          register_other_valid[int'(address[11:0])] = 1'b0;
        end
        // probew ADDRESS DATA HOLD and prober ADDRESS HOLD: transfers of the next reset probes, one at a time;
        // HOLD clk_axi edges pass before the response is taken
        "probew": begin
          void'($sscanf(line, "%s %h %h %d", command, address, value, hold));
          probe = '0;
          probe.write = 1'b1;
          probe.address = address[11:0];
          probe.data = value;
          probe.hold = hold[7:0];
          probe_script.push_back(probe);
        end
        "prober": begin
          void'($sscanf(line, "%s %h %d", command, address, hold));
          probe = '0;
          probe.address = address[11:0];
          probe.hold = hold[7:0];
          probe_script.push_back(probe);
        end
        // rstports LENGTH PHASE OFFER: core reset of LENGTH edges, clk_axi rising at edge 0 for PHASE 0; the
        // queued beats and notices are first sampled at edge OFFER, the probe transfers at the first clk_axi edge
        // after it at which the AXI4-Lite readys are closed
        "rstports": begin
          void'($sscanf(line, "%s %d %d %d", command, length, phase, first));
          core_probe(length, phase, first, NO_EDGE, QUIET_CYCLES);
          probe_script.delete();
        end
        // rstsweep LENGTH FIRST LAST: core resets of LENGTH edges, in both phases, with the first probe transfer
        // sampled at each clk_axi edge from FIRST to LAST
        "rstsweep": begin
          void'($sscanf(line, "%s %d %d %d", command, length, first, last));
          for (int edge_index = first; edge_index <= last; edge_index++)
            for (int phase_index = 0; phase_index < 2; phase_index++) begin
              probe_phase = phase_index;
              if (probe_clock_edge(edge_index))
                core_probe(length, phase_index, length, edge_index, PROBE_QUIET);
            end
          probe_script.delete();
        end
        // axisweep LENGTH FIRST LAST: AXI4-Lite resets of LENGTH clk_axi edges, a0 from FIRST + 2 to LAST + 2
        // clk_axi periods after the first probe transfer, whose written data grows by one each time
        "axisweep": begin
          void'($sscanf(line, "%s %d %d %d", command, length, first, last));
          for (int delay = first; delay <= last; delay++)
            axi_probe(length, delay);
          probe_script.delete();
        end
        // axiresponse LENGTH FIRST LAST: axisweep for one transfer, with its response due at a0 in one round
        "axiresponse": begin
          void'($sscanf(line, "%s %d %d %d", command, length, first, last));
          response_sweep(length, first, last);
          probe_script.delete();
        end
        // axilatefall LENGTH FIRST LAST: axiresponse with s_axi_aresetn falling after the core edge between a-1 and
        // a0 rather than after a-1
        "axilatefall": begin
          void'($sscanf(line, "%s %d %d %d", command, length, first, last));
          probe_late_fall = 1'b1;
          response_sweep(length, first, last);
          probe_late_fall = 1'b0;
          probe_script.delete();
        end
        // rstnotice LENGTH FIRST LAST: core resets of LENGTH edges, one for each edge from FIRST to LAST at or before
        // edge 0, at which the last queued notice is accepted; the notices queued before it are applied ahead of
        // every round, and the registers of the probe script are read after initialisation
        "rstnotice": begin
          void'($sscanf(line, "%s %d %d %d", command, length, first, last));
          notice_sweep(length, first, last);
          probe_script.delete();
        end
        "end": begin
          if (next_file == "")
            finish_run();
          $fclose(file);
          file = $fopen({"tests/cases/", next_file, ".txt"}, "r");
          if (file == 0) begin
            fail({"cannot read tests/cases/", next_file, ".txt"});
            finish_run();
          end
          next_file = follower(next_file);
        end
        default: fail({"unknown line in the case file: ", line});
      endcase
    end
    fail("case file ended without an end line");
    finish_run();
  end

  // at the default tick every time stamp of a short run is zero, which the expected samples assume
  always @(negedge clk)
    if (!cycle_ticks && rst_n && cycle - core_released_at > DEFAULT_TICK_LIMIT &&
        (presenting[0] || presenting[1] || presenting[2]))
      fail("run too long for the default tick; time stamps would no longer be zero");

endmodule
