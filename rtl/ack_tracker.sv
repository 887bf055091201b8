module ack_tracker
  import ack_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rx0_valid,
  output logic         rx0_ready,
  input  logic [255:0] rx0_data,
  input  logic         rx0_first,
  input  logic         rx0_last,
  input  logic [4:0]   rx0_bytes,
  input  logic [8:0]   rx0_conn,
  input  logic         rx0_space,

  input  logic         rx1_valid,
  output logic         rx1_ready,
  input  logic [255:0] rx1_data,
  input  logic         rx1_first,
  input  logic         rx1_last,
  input  logic [4:0]   rx1_bytes,
  input  logic [8:0]   rx1_conn,
  input  logic         rx1_space,

  input  logic         ntc_valid,
  output logic         ntc_ready,
  input  logic [95:0]  ntc_data,

  output logic         evt0_valid,
  output logic [127:0] evt0_data,
  output logic         evt1_valid,
  output logic [127:0] evt1_data,

  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         axi_phase,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic               rst;
  logic               rst_axi;
  logic               axi_response_reset;
  logic               rx0_port_reset;
  logic               rx1_port_reset;
  logic               ntc_port_reset;
  logic               axi_port_reset;
  logic               rst_previous;
  logic               events_rst;
  logic               divided;
  logic               clk_axi;

  logic               ports_open;
  logic [15:0]        now;
  logic [7:0]         threshold;
  logic [4:0]         exponent;
  logic [19:0]        tick_cycles;
  logic [3:0]         tick_shift;

  logic [2:0]         src_valid;
  logic [UP_BITS-1:0] src_record [3];
  logic [2:0]         src_grant;
  logic [UP_BITS-1:0] x5_record [3];
  logic [2:0]         x5_grant [8];
  logic [1:0]         frame_pulse;
  logic [2:0]         malformed_pulse;

  logic [7:0]         ev_valid;
  logic [7:0]         ev_slot;
  logic [127:0]       ev_data [8];
  logic [7:0]         st_ready;
  logic [7:0]         st_overflow;
  logic [7:0]         st_mismatch;
  logic [1:0]         evt_valid;
  logic [127:0]       evt_data [2];

  logic               req_valid;
  logic               req_write;
  logic [11:0]        req_addr;
  logic [31:0]        req_wdata;
  logic [3:0]         req_wstrb;
  logic [31:0]        rsp_data;
  logic               rsp_error;
  logic [31:0]        stats_data;
  logic               stats_hit;

  // clocks and resets
  reset_sync u_reset_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  clock_divider u_divider (
    .clk     (clk),
    .rst     (rst),
    .divided (divided),
    .phase   (axi_phase)
  );

  clock_mux u_clock_mux (
    .clk       (clk),
    .divided   (divided),
    .test_mode (test_mode),
    .clk_out   (clk_axi)
  );

  reset_sync u_reset_axi (
    .clk      (clk_axi),
    .rst_n_in (s_axi_aresetn),
    .rst      (rst_axi)
  );

  // The response valids must be low from a0, the first clk_axi edge that samples the pin low, since a master
  // out of reset at a1 would take a response offered there. The pin may fall anywhere before a0, so the valids
  // are gated by a sample of the pin taken at each clk_axi edge.
  reset_sample u_reset_axi_response (
    .clk      (clk_axi),
    .rst_n_in (s_axi_aresetn),
    .rst      (axi_response_reset)
  );

  // port resets
  // Each port has a synchroniser of its own, whose output shuts the port from the edge after rst_n is
  // first sampled low, one edge before rst acts, and which joins the port's registers on the clock tree.
  reset_sync u_reset_rx0 (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rx0_port_reset)
  );

  reset_sync u_reset_rx1 (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rx1_port_reset)
  );

  reset_sync u_reset_ntc (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (ntc_port_reset)
  );

  // The AXI port's first stage samples at the core edges between clk_axi edges. A reset first seen at a
  // clk_axi edge shuts the AXI readys one clk_axi edge later through rst instead.
  reset_sync_divided u_reset_axi_port (
    .clk         (clk),
    .clk_divided (clk_axi),
    .sample      (!axi_phase),
    .rst_n_in    (rst_n),
    .rst         (axi_port_reset)
  );

  // update sources
  frame_decoder u_decoder0 (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .open_ports      (ports_open),
    .port_reset      (rx0_port_reset),
    .rx_valid        (rx0_valid),
    .rx_ready        (rx0_ready),
    .rx_data         (rx0_data),
    .rx_first        (rx0_first),
    .rx_last         (rx0_last),
    .rx_bytes        (rx0_bytes),
    .rx_conn         (rx0_conn),
    .rx_space        (rx0_space),
    .now             (now),
    .exponent        (exponent),
    .tick_shift      (tick_shift),
    .up_valid        (src_valid[0]),
    .up_record       (src_record[0]),
    .up_grant        (src_grant[0]),
    .frame_pulse     (frame_pulse[0]),
    .malformed_pulse (malformed_pulse[0])
  );

  frame_decoder u_decoder1 (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .open_ports      (ports_open),
    .port_reset      (rx1_port_reset),
    .rx_valid        (rx1_valid),
    .rx_ready        (rx1_ready),
    .rx_data         (rx1_data),
    .rx_first        (rx1_first),
    .rx_last         (rx1_last),
    .rx_bytes        (rx1_bytes),
    .rx_conn         (rx1_conn),
    .rx_space        (rx1_space),
    .now             (now),
    .exponent        (exponent),
    .tick_shift      (tick_shift),
    .up_valid        (src_valid[1]),
    .up_record       (src_record[1]),
    .up_grant        (src_grant[1]),
    .frame_pulse     (frame_pulse[1]),
    .malformed_pulse (malformed_pulse[1])
  );

  notice_ingress u_notice (
    .clk             (clk),
    .rst             (rst),
    .open_ports      (ports_open),
    .port_reset      (ntc_port_reset),
    .ntc_valid       (ntc_valid),
    .ntc_ready       (ntc_ready),
    .ntc_data        (ntc_data),
    .now             (now),
    .up_valid        (src_valid[2]),
    .up_record       (src_record[2]),
    .up_grant        (src_grant[2]),
    .malformed_pulse (malformed_pulse[2])
  );

  // X5
  update_crossbar u_crossbar (
    .clk        (clk),
    .rst        (rst),
    .src_valid  (src_valid),
    .src_record (src_record),
    .src_grant  (src_grant),
    .threshold  (threshold),
    .x5_record  (x5_record),
    .x5_grant   (x5_grant)
  );

  // T6 and banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic               up_valid;
    logic [UP_BITS-1:0] up_data;

    bank_feed u_feed (
      .clk      (clk),
      .rst      (rst),
      .grant    (x5_grant[b]),
      .record   (x5_record),
      .up_valid (up_valid),
      .up_data  (up_data)
    );

    ack_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .up_valid    (up_valid),
      .up_data     (up_data),
      .ev_valid    (ev_valid[b]),
      .ev_slot     (ev_slot[b]),
      .ev_data     (ev_data[b]),
      .st_ready    (st_ready[b]),
      .st_overflow (st_overflow[b]),
      .st_mismatch (st_mismatch[b]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[2*b +: 2]),
      .scan_out    (scan_out[2*b +: 2])
    );
  end

  // T13 and E14
  // A bank registers its reset once more, so an event that it registers at the edge at which rst acts
  // reaches T13 a cycle later. The event path and the counters stay in reset for that cycle as well.
  always_ff @(posedge clk) begin
    rst_previous <= rst;
  end

  assign events_rst = rst || rst_previous;

  event_merge u_merge (
    .clk       (clk),
    .rst       (events_rst),
    .ev_valid  (ev_valid),
    .ev_slot   (ev_slot),
    .ev_data   (ev_data),
    .evt_valid (evt_valid),
    .evt_data  (evt_data)
  );

  assign evt0_valid = evt_valid[0];
  assign evt1_valid = evt_valid[1];
  assign evt0_data = evt_data[0];
  assign evt1_data = evt_data[1];

  // registers
  axi_regs u_axi (
    .clk             (clk_axi),
    .rst             (rst_axi),
    .response_reset  (axi_response_reset),
    .ports_open      (ports_open),
    .core_rst        (rst),
    .core_port_reset (axi_port_reset),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error)
  );

  config_regs u_config (
    .clk         (clk),
    .rst         (rst),
    .axi_phase   (axi_phase),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .rsp_data    (rsp_data),
    .rsp_error   (rsp_error),
    .st_ready    (st_ready),
    .ports_open  (ports_open),
    .now         (now),
    .stats_data  (stats_data),
    .stats_hit   (stats_hit),
    .threshold   (threshold),
    .exponent    (exponent),
    .tick_cycles (tick_cycles),
    .tick_shift  (tick_shift)
  );

  stats u_stats (
    .clk             (clk),
    .rst             (events_rst),
    .frame_pulse     (frame_pulse),
    .malformed_pulse (malformed_pulse),
    .decoder_valid   (src_valid[1:0]),
    .src_grant       (src_grant),
    .st_overflow     (st_overflow),
    .st_mismatch     (st_mismatch),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .req_addr        (req_addr),
    .stats_data      (stats_data),
    .stats_hit       (stats_hit)
  );

  time_base u_time (
    .clk         (clk),
    .rst         (rst),
    .tick_cycles (tick_cycles),
    .now         (now)
  );

endmodule
