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
    core_blocked = (!rst_n && cycle - core_low_since >= RESET_SETTLE) ||
                   (rst_n && cycle - core_released_at < INIT_MIN_CYCLES);
    axi_blocked = core_blocked || (!s_axi_aresetn && cycle - axi_low_since >= AXI_RESET_SETTLE);
    if (core_blocked && (rx0_ready !== 1'b0 || rx1_ready !== 1'b0 || ntc_ready !== 1'b0))
      fail($sformatf("rx or notice ready not low in reset or initialisation (%b %b %b)", rx0_ready, rx1_ready,
                     ntc_ready));
    if (core_blocked && (evt0_valid !== 1'b0 || evt1_valid !== 1'b0))
      fail($sformatf("event valid in reset or initialisation (%b %b)", evt0_valid, evt1_valid));
    if (axi_blocked && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("AXI ready not low in reset or initialisation");
    if (!s_axi_aresetn && cycle - axi_low_since >= AXI_RESET_SETTLE && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail("AXI response valid in AXI reset");
    if (cycle - core_low_since > RESET_SETTLE && axi_phase === previous_phase)
      fail("axi_phase stopped toggling");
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

  task automatic step();
    @(negedge clk);
    if (cycle > limit_cycles) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
    retire_sources();
    monitor_events();
    monitor_ready();
    control_resets();
    if (hold_off > 0)
      hold_off--;
    drive_sources();
    if (axi_phase === 1'b0)
      axi_step();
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

  // case file
  initial begin
    int file;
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
        "end": finish_run();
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
