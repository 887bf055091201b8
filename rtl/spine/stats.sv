module stats
  import ack_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   frame_pulse,
  input  logic [2:0]   malformed_pulse,
  input  logic [1:0]   decoder_valid,
  input  logic [2:0]   src_grant,
  input  logic [7:0]   st_overflow,
  input  logic [7:0]   st_mismatch,
  input  logic [1:0]   evt_valid,
  input  logic [127:0] evt_data [2],
  input  logic [11:0]  req_addr,
  output logic [31:0]  stats_data,
  output logic         stats_hit
);

  localparam int COUNTERS = 11;
  localparam int FRAMES = 0;
  localparam int UPDATES = 1;
  localparam int SAMPLES = 2;
  localparam int SAMPLES_DROPPED = 3;
  localparam int NEWLY_ACKED = 4;
  localparam int LOST = 5;
  localparam int MALFORMED = 6;
  localparam int UNSENT_ACKS = 7;
  localparam int WINDOW_OVERFLOWS = 8;
  localparam int STALL_CYCLES = 9;
  localparam int SPACE_MISMATCHES = 10;
  localparam logic [5:0] FIRST_WORD = 6'h00;

  function automatic logic [4:0] count_ones(input logic [21:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 22; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  logic [9:0]  increment [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic [1:0]  is_ack;
  logic [1:0]  is_unsent;
  logic [1:0]  is_other_space;

  // event classes
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      is_ack[k] = evt_valid[k] && evt_data[k][EV_KIND +: 3] == EVENT_ACK;
      is_unsent[k] = evt_valid[k] && evt_data[k][EV_KIND +: 3] == EVENT_UNSENT && evt_data[k][EV_LAST];
      is_other_space[k] = evt_valid[k] && evt_data[k][EV_KIND +: 3] == EVENT_OTHER_SPACE && evt_data[k][EV_LAST];
    end
  end

  // increments, registered to keep popcounts out of the adders
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < COUNTERS; c++) begin
        increment[c] <= '0;
      end
    end else begin
      increment[FRAMES] <= 10'(frame_pulse[0]) + 10'(frame_pulse[1]);
      increment[UPDATES] <= 10'(src_grant[0]) + 10'(src_grant[1]) + 10'(src_grant[2]);
      increment[SAMPLES] <= 10'(is_ack[0] && evt_data[0][EV_SAMPLE_VALID])
                            + 10'(is_ack[1] && evt_data[1][EV_SAMPLE_VALID]);
      increment[SAMPLES_DROPPED] <= 10'(is_ack[0] && evt_data[0][EV_SAMPLE_DROPPED])
                                    + 10'(is_ack[1] && evt_data[1][EV_SAMPLE_DROPPED]);
      increment[NEWLY_ACKED] <= (is_ack[0] ? 10'(evt_data[0][EV_NEWLY_COUNT +: 9]) : 10'd0)
                                + (is_ack[1] ? 10'(evt_data[1][EV_NEWLY_COUNT +: 9]) : 10'd0);
      increment[LOST] <= (is_ack[0] ? 10'(count_ones(evt_data[0][EV_LOST_MASK +: LOST_MASK_BITS])) : 10'd0)
                         + (is_ack[1] ? 10'(count_ones(evt_data[1][EV_LOST_MASK +: LOST_MASK_BITS])) : 10'd0);
      increment[MALFORMED] <= 10'(malformed_pulse[0]) + 10'(malformed_pulse[1]) + 10'(malformed_pulse[2]);
      increment[UNSENT_ACKS] <= 10'(is_unsent[0]) + 10'(is_unsent[1]);
      increment[WINDOW_OVERFLOWS] <= 10'(count_ones(22'(st_overflow)));
      increment[STALL_CYCLES] <= 10'(decoder_valid[0] && !src_grant[0]) + 10'(decoder_valid[1] && !src_grant[1]);
      increment[SPACE_MISMATCHES] <= 10'(count_ones(22'(st_mismatch))) + 10'(is_other_space[0])
                                     + 10'(is_other_space[1]);
    end
  end

  // counters, carry select on the upper 22 bits to keep the adder within one cycle at the slow corner
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      logic [10:0] low_sum;
      low_sum = {1'b0, counter[c][9:0]} + {1'b0, increment[c]};
      if (rst) begin
        counter[c] <= '0;
      end else if (low_sum[10]) begin
        counter[c] <= {counter[c][31:10] + 22'd1, low_sum[9:0]};
      end else begin
        counter[c] <= {counter[c][31:10], low_sum[9:0]};
      end
    end
  end

  // read select for 0x100 to 0x128
  always_comb begin
    stats_hit = 1'b0;
    stats_data = '0;
    for (int c = 0; c < COUNTERS; c++) begin
      if (req_addr[11:8] == 4'h1 && req_addr[7:2] == FIRST_WORD + 6'(c)) begin
        stats_hit = 1'b1;
        stats_data = counter[c];
      end
    end
  end

endmodule
