module axi_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        response_reset,
  input  logic        ports_open,
  input  logic        core_rst,
  input  logic        core_port_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic [31:0] rsp_data,
  input  logic        rsp_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic        last_write;
  logic        write_go;
  logic        read_go;
  logic        issue;
  logic        issue_write;
  logic        write_done;
  logic        read_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        shut;

  // Both synchronisers shut the readys one clk_axi edge before their reset acts, the AXI reset's and
  // the core reset's own copy, since nothing may be accepted at or after the edge that resets the logic
  // behind the port. The response valids are low from the edge that first samples the AXI reset.
  assign shut = rst || core_port_reset;
  assign s_axi_awready = awready_q && !shut;
  assign s_axi_wready = wready_q && !shut;
  assign s_axi_arready = arready_q && !shut;
  assign s_axi_bvalid = bvalid_q && !rst && !response_reset;
  assign s_axi_rvalid = rvalid_q && !rst && !response_reset;

  // one request at a time, write and read taking turns when both wait
  assign write_go = aw_full && w_full && !bvalid_q;
  assign read_go = ar_full && !rvalid_q;
  assign issue = !req_valid && (write_go || read_go);
  assign issue_write = write_go && (!read_go || !last_write);
  assign write_done = req_valid && req_write;
  assign read_done = req_valid && !req_write;

  assign aw_full_next = (aw_full && !write_done) || (s_axi_awvalid && s_axi_awready);
  assign w_full_next = (w_full && !write_done) || (s_axi_wvalid && s_axi_wready);
  assign ar_full_next = (ar_full && !read_done) || (s_axi_arvalid && s_axi_arready);

  // address and data holding registers
  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_addr <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_addr <= s_axi_araddr;
    end
  end

  assign req_addr = req_write ? aw_addr : ar_addr;

  // handshakes and request
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      last_write <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      awready_q <= ports_open && !core_rst && !aw_full_next;
      wready_q <= ports_open && !core_rst && !w_full_next;
      arready_q <= ports_open && !core_rst && !ar_full_next;
      req_valid <= issue;
      if (issue) begin
        req_write <= issue_write;
        last_write <= issue_write;
      end
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (write_done) begin
        bvalid_q <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read_done) begin
        rvalid_q <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
    end else begin
      if (write_done) begin
        s_axi_bresp <= rsp_error ? SLVERR : OKAY;
      end
      if (read_done) begin
        s_axi_rresp <= rsp_error ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      s_axi_rdata <= rsp_data;
    end
  end

endmodule
