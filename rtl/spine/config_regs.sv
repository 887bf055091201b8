module config_regs
  import ack_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        axi_phase,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic [31:0] rsp_data,
  output logic        rsp_error,
  input  logic [7:0]  st_ready,
  output logic        ports_open,
  input  logic [15:0] now,
  input  logic [31:0] stats_data,
  input  logic        stats_hit,
  output logic [7:0]  threshold,
  output logic [4:0]  exponent,
  output logic [19:0] tick_cycles,
  output logic [3:0]  tick_shift
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_THRESHOLD = 10'h004;
  localparam logic [9:0] WORD_EXPONENT = 10'h005;
  localparam logic [9:0] WORD_TICK_CYCLES = 10'h006;
  localparam logic [9:0] WORD_TICK_SHIFT = 10'h007;
  localparam logic [9:0] WORD_TIME = 10'h008;

  logic [9:0]  word;
  logic        act;
  logic        writable;
  logic        readable;
  logic [31:0] read_value;
  logic [19:0] mask;
  logic        rst_previous;

  // a request is held for a whole clk_axi cycle, so it is taken in the first core cycle only
  assign act = req_valid && !axi_phase;
  assign word = req_addr[11:2];
  assign mask = {{4{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  // readiness
  // Each bank registers the reset once more before it drops st_ready, so the ports stay shut for the
  // cycle after the reset as well.
  always_ff @(posedge clk) begin
    rst_previous <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst || rst_previous) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= &st_ready;
    end
  end

  // read decode, showing reset values while the core is in reset
  always_comb begin
    writable = 1'b0;
    readable = 1'b1;
    read_value = '0;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: begin
        read_value[0] = ports_open && !rst;
        read_value[11:8] = 4'(RANGES);
      end
      WORD_THRESHOLD: begin
        writable = 1'b1;
        read_value[7:0] = rst ? DEFAULT_THRESHOLD : threshold;
      end
      WORD_EXPONENT: begin
        writable = 1'b1;
        read_value[4:0] = rst ? DEFAULT_EXPONENT : exponent;
      end
      WORD_TICK_CYCLES: begin
        writable = 1'b1;
        read_value[19:0] = rst ? DEFAULT_TICK_CYCLES : tick_cycles;
      end
      WORD_TICK_SHIFT: begin
        writable = 1'b1;
        read_value[3:0] = rst ? DEFAULT_TICK_SHIFT : tick_shift;
      end
      WORD_TIME: read_value[15:0] = rst ? 16'd0 : now;
      default: begin
        readable = stats_hit;
        read_value = rst ? 32'd0 : stats_data;
      end
    endcase
  end

  // response
  always_ff @(posedge clk) begin
    if (act) begin
      rsp_data <= req_write ? 32'd0 : read_value;
      rsp_error <= req_write ? !writable : !readable;
    end
  end

  // configuration
  // A write that the AXI4-Lite slave accepted around a core reset can arrive while the banks initialise,
  // so writes take effect only while the ports are open. They are still answered.
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= DEFAULT_THRESHOLD;
      exponent <= DEFAULT_EXPONENT;
      tick_cycles <= DEFAULT_TICK_CYCLES;
      tick_shift <= DEFAULT_TICK_SHIFT;
    end else if (act && req_write && ports_open) begin
      case (word)
        WORD_THRESHOLD: threshold <= (threshold & ~mask[7:0]) | (req_wdata[7:0] & mask[7:0]);
        WORD_EXPONENT: exponent <= (exponent & ~mask[4:0]) | (req_wdata[4:0] & mask[4:0]);
        WORD_TICK_CYCLES: tick_cycles <= (tick_cycles & ~mask[19:0]) | (req_wdata[19:0] & mask[19:0]);
        WORD_TICK_SHIFT: tick_shift <= (tick_shift & ~mask[3:0]) | (req_wdata[3:0] & mask[3:0]);
        default: ;
      endcase
    end
  end

endmodule
