`timescale 1ps / 100fs

`ifndef CORE_RESET_CYCLES
`define CORE_RESET_CYCLES 8
`endif

module four_state_tb;

  localparam int PREAMBLE_CYCLES = 4;
  localparam int RESET_CYCLES = `CORE_RESET_CYCLES;
  localparam int READY_LIMIT = 400;
  localparam int WINDOW_CYCLES = 400;
  localparam int TRAFFIC_AT = 100;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int OUTPUTS = 17;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         rx0_valid;
  logic         rx0_ready;
  logic [255:0] rx0_data;
  logic         rx0_first;
  logic         rx0_last;
  logic [4:0]   rx0_bytes;
  logic [8:0]   rx0_conn;
  logic         rx0_space;
  logic         rx1_valid;
  logic         rx1_ready;
  logic [255:0] rx1_data;
  logic         rx1_first;
  logic         rx1_last;
  logic [4:0]   rx1_bytes;
  logic [8:0]   rx1_conn;
  logic         rx1_space;
  logic         ntc_valid;
  logic         ntc_ready;
  logic [95:0]  ntc_data;
  logic         evt0_valid;
  logic [127:0] evt0_data;
  logic         evt1_valid;
  logic [127:0] evt1_data;
  logic         s_axi_aresetn;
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
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ack_tracker dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx0_valid     (rx0_valid),
    .rx0_ready     (rx0_ready),
    .rx0_data      (rx0_data),
    .rx0_first     (rx0_first),
    .rx0_last      (rx0_last),
    .rx0_bytes     (rx0_bytes),
    .rx0_conn      (rx0_conn),
    .rx0_space     (rx0_space),
    .rx1_valid     (rx1_valid),
    .rx1_ready     (rx1_ready),
    .rx1_data      (rx1_data),
    .rx1_first     (rx1_first),
    .rx1_last      (rx1_last),
    .rx1_bytes     (rx1_bytes),
    .rx1_conn      (rx1_conn),
    .rx1_space     (rx1_space),
    .ntc_valid     (ntc_valid),
    .ntc_ready     (ntc_ready),
    .ntc_data      (ntc_data),
    .evt0_valid    (evt0_valid),
    .evt0_data     (evt0_data),
    .evt1_valid    (evt1_valid),
    .evt1_data     (evt1_data),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 943 ps
  always #471.5 clk = ~clk;

  // observed outputs and the valid that qualifies each
  string names [OUTPUTS] = '{"rx0_ready", "rx1_ready", "ntc_ready", "evt0_valid", "evt1_valid",
                             "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                             "s_axi_rvalid", "axi_phase", "evt0_data", "evt1_data", "s_axi_bresp",
                             "s_axi_rdata", "s_axi_rresp", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] judged;
  int judged_cycles [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  int before_ready [OUTPUTS];

  always_comb begin
    unknown[0] = $isunknown(rx0_ready);
    unknown[1] = $isunknown(rx1_ready);
    unknown[2] = $isunknown(ntc_ready);
    unknown[3] = $isunknown(evt0_valid);
    unknown[4] = $isunknown(evt1_valid);
    unknown[5] = $isunknown(s_axi_awready);
    unknown[6] = $isunknown(s_axi_wready);
    unknown[7] = $isunknown(s_axi_bvalid);
    unknown[8] = $isunknown(s_axi_arready);
    unknown[9] = $isunknown(s_axi_rvalid);
    unknown[10] = $isunknown(axi_phase);
    unknown[11] = $isunknown(evt0_data);
    unknown[12] = $isunknown(evt1_data);
    unknown[13] = $isunknown(s_axi_bresp);
    unknown[14] = $isunknown(s_axi_rdata);
    unknown[15] = $isunknown(s_axi_rresp);
    unknown[16] = $isunknown(scan_out);
    judged = '1;
    judged[11] = evt0_valid === 1'b1;
    judged[12] = evt1_valid === 1'b1;
    judged[13] = s_axi_bvalid === 1'b1;
    judged[14] = s_axi_rvalid === 1'b1;
    judged[15] = s_axi_rvalid === 1'b1;
  end

  // sampling
  // Outputs are sampled 200 ps after the falling edge, once the inputs driven at that edge have settled.
  typedef enum {HOLD, INITIALISING, CHECKING, FINISHED} stage_t;
  stage_t stage = HOLD;
  int window_cycle = 0;

  initial
    for (int i = 0; i < OUTPUTS; i++) begin
      judged_cycles[i] = 0;
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
      before_ready[i] = 0;
    end

  always @(negedge clk) begin
    #200;
    if (stage == INITIALISING)
      for (int i = 0; i < OUTPUTS; i++)
        before_ready[i] += unknown[i];
    if (stage == CHECKING && window_cycle < WINDOW_CYCLES) begin
      for (int i = 0; i < OUTPUTS; i++)
        if (judged[i]) begin
          judged_cycles[i]++;
          if (unknown[i]) begin
            if (unknown_cycles[i] == 0)
              first_unknown[i] = window_cycle;
            unknown_cycles[i]++;
          end
        end
      window_cycle++;
    end
  end

  task automatic report;
    for (int i = 0; i < OUTPUTS; i++)
      if (first_unknown[i] < 0)
        $display("four_state output %s judged=%0d unknown=%0d first=- before_ready=%0d",
                 names[i], judged_cycles[i], unknown_cycles[i], before_ready[i]);
      else
        $display("four_state output %s judged=%0d unknown=%0d first=%0d before_ready=%0d",
                 names[i], judged_cycles[i], unknown_cycles[i], first_unknown[i], before_ready[i]);
    $display("four_state end");
  endtask

  // traffic
  task automatic send_frame(input int port, input logic [8:0] conn);
    // type 0x02, largest 5, delay 0, no further ranges, first range 0
    logic [255:0] frame = {216'd0, 40'h00_00_00_05_02};

    if (port == 0) begin
      rx0_data = frame;
      rx0_first = 1'b1;
      rx0_last = 1'b1;
      rx0_bytes = 5'd5;
      rx0_conn = conn;
      rx0_valid = 1'b1;
      for (int i = 0; i < HANDSHAKE_LIMIT && rx0_ready !== 1'b1; i++)
        @(negedge clk);
      @(negedge clk);
      rx0_valid = 1'b0;
    end else begin
      rx1_data = frame;
      rx1_first = 1'b1;
      rx1_last = 1'b1;
      rx1_bytes = 5'd5;
      rx1_conn = conn;
      rx1_valid = 1'b1;
      for (int i = 0; i < HANDSHAKE_LIMIT && rx1_ready !== 1'b1; i++)
        @(negedge clk);
      @(negedge clk);
      rx1_valid = 1'b0;
    end
  endtask

  task automatic send_report(input logic [8:0] conn);
    ntc_data = (96'd3 << 42) | (96'(conn) << 32);
    ntc_valid = 1'b1;
    for (int i = 0; i < HANDSHAKE_LIMIT && ntc_ready !== 1'b1; i++)
      @(negedge clk);
    @(negedge clk);
    ntc_valid = 1'b0;
  endtask

  // An AXI4-Lite transfer completes at the clk_axi edge that ends a core cycle with axi_phase high.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    bit address_done = 0;
    bit data_done = 0;

    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int i = 0; i < HANDSHAKE_LIMIT && !(address_done && data_done); i++) begin
      if (axi_phase === 1'b1) begin
        address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
        data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      end
      @(negedge clk);
      s_axi_awvalid = s_axi_awvalid && !address_done;
      s_axi_wvalid = s_axi_wvalid && !data_done;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int i = 0; i < HANDSHAKE_LIMIT && s_axi_bvalid !== 1'b1; i++)
      @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit address_done = 0;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int i = 0; i < HANDSHAKE_LIMIT && !address_done; i++) begin
      if (axi_phase === 1'b1)
        address_done = s_axi_arready === 1'b1;
      @(negedge clk);
      s_axi_arvalid = !address_done;
    end
    s_axi_arvalid = 1'b0;
    for (int i = 0; i < HANDSHAKE_LIMIT && s_axi_rvalid !== 1'b1; i++)
      @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  // inputs idle and defined from time 0
  initial begin
    rst_n = 1'b1;
    s_axi_aresetn = 1'b0;
    rx0_valid = 1'b0;
    rx0_data = '0;
    rx0_first = 1'b0;
    rx0_last = 1'b0;
    rx0_bytes = '0;
    rx0_conn = '0;
    rx0_space = 1'b0;
    rx1_valid = 1'b0;
    rx1_data = '0;
    rx1_first = 1'b0;
    rx1_last = 1'b0;
    rx1_bytes = '0;
    rx1_conn = '0;
    rx1_space = 1'b0;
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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // reset sequence
  // rst_n is held high first so that the divider sees a deasserted reset and then clears in the first
  // cycle of the core reset; until then clk_axi is unknown. The AXI reset stays low throughout.
  initial begin
    int waited;

    repeat (PREAMBLE_CYCLES) @(negedge clk);
    if (RESET_CYCLES > 0) begin
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
    end
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    stage = INITIALISING;

    waited = 0;
    while (waited < READY_LIMIT && rx0_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
    end
    if (rx0_ready !== 1'b1) begin
      $display("four_state ready never");
      stage = FINISHED;
      report();
      $finish;
    end
    $display("four_state ready %0d", waited);
    stage = CHECKING;

    fork
      begin
        repeat (TRAFFIC_AT) @(negedge clk);
        axi_write(12'h010, 32'd5);
        axi_read(12'h004);
        fork
          send_frame(0, 9'd3);
          send_frame(1, 9'd10);
          send_report(9'd5);
        join
      end
    join_none

    while (window_cycle < WINDOW_CYCLES)
      @(negedge clk);
    #300;
    stage = FINISHED;
    report();
    $finish;
  end

endmodule
