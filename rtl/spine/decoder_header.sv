module decoder_header (
  input  logic [199:0] head_bytes,
  input  logic [4:0] exponent,
  input  logic [3:0] tick_shift,
  output logic type_ok,
  output logic [31:0] largest,
  output logic [15:0] delay,
  output logic [15:0] range_count,
  output logic count_bad,
  output logic [17:0] fields_total
);

  logic [7:0] bytes_in [25];
  logic ecn;
  logic [1:0] largest_code;
  logic [1:0] delay_code;
  logic [1:0] count_code;
  logic [3:0] delay_at;
  logic [9:0] count_at;
  logic [7:0] delay_window [8];
  logic [30:0] delay_value;
  logic delay_large;
  logic [7:0] count_lead;
  logic [7:0] count_next;
  logic [15:0] count_short;
  logic [15:0] count_long;
  logic count_upper;
  logic [15:0] count_value;

  // count field positions for each (largest, delay) length pair
  localparam int COUNT_POSITIONS [10] = '{3, 4, 5, 6, 7, 9, 10, 11, 13, 17};

  always_comb
    for (int i = 0; i < 25; i++)
      bytes_in[i] = head_bytes[8 * i +: 8];

  assign type_ok = bytes_in[0] == 8'h02 || bytes_in[0] == 8'h03;
  assign ecn = bytes_in[0][0];
  assign largest_code = bytes_in[1][7:6];

  // largest acknowledged, low 32 bits
  always_comb
    case (largest_code)
      2'd0: largest = {26'd0, bytes_in[1][5:0]};
      2'd1: largest = {18'd0, bytes_in[1][5:0], bytes_in[2]};
      2'd2: largest = {2'd0, bytes_in[1][5:0], bytes_in[2], bytes_in[3], bytes_in[4]};
      default: largest = {bytes_in[5], bytes_in[6], bytes_in[7], bytes_in[8]};
    endcase

  // ack delay at byte 2, 3, 5 or 9
  assign delay_at = 4'd1 << largest_code;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      delay_window[k] = '0;
      for (int a = 0; a < 4; a++)
        delay_window[k] = delay_window[k] | ({8{delay_at[a]}} & bytes_in[1 + (1 << a) + k]);
    end
    delay_code = delay_window[0][7:6];
    delay_large = 1'b0;
    case (delay_code)
      2'd0: delay_value = {25'd0, delay_window[0][5:0]};
      2'd1: delay_value = {17'd0, delay_window[0][5:0], delay_window[1]};
      2'd2: delay_value = {1'b0, delay_window[0][5:0], delay_window[1], delay_window[2], delay_window[3]};
      default: begin
        delay_value = {delay_window[4][6:0], delay_window[5], delay_window[6], delay_window[7]};
        delay_large = delay_window[0][5:0] != '0 || delay_window[1] != '0 || delay_window[2] != '0
                    || delay_window[3] != '0 || delay_window[4][7];
      end
    endcase
  end

  decoder_delay delay_scale (
    .delay(delay_value),
    .delay_large,
    .exponent,
    .tick_shift,
    .scaled(delay)
  );

  // range count, saturated so that 65,535 and above read as too large
  always_comb begin
    for (int c = 0; c < 10; c++)
      count_at[c] = 5'(1 + (1 << largest_code) + (1 << delay_code)) == 5'(COUNT_POSITIONS[c]);
    count_lead = '0;
    count_next = '0;
    count_short = '0;
    count_long = '0;
    count_upper = 1'b0;
    for (int c = 0; c < 10; c++) begin
      count_lead = count_lead | ({8{count_at[c]}} & bytes_in[COUNT_POSITIONS[c]]);
      count_next = count_next | ({8{count_at[c]}} & bytes_in[COUNT_POSITIONS[c] + 1]);
      count_short = count_short | ({16{count_at[c]}} & {bytes_in[COUNT_POSITIONS[c] + 2],
                                                         bytes_in[COUNT_POSITIONS[c] + 3]});
      count_long = count_long | ({16{count_at[c]}} & {bytes_in[COUNT_POSITIONS[c] + 6],
                                                       bytes_in[COUNT_POSITIONS[c] + 7]});
      count_upper = count_upper | (count_at[c] && {bytes_in[COUNT_POSITIONS[c] + 2], bytes_in[COUNT_POSITIONS[c] + 3],
                                                   bytes_in[COUNT_POSITIONS[c] + 4], bytes_in[COUNT_POSITIONS[c] + 5]} != '0);
    end
    count_code = count_lead[7:6];
    case (count_code)
      2'd0: count_value = {10'd0, count_lead[5:0]};
      2'd1: count_value = {2'd0, count_lead[5:0], count_next};
      2'd2: count_value = count_short;
      default: count_value = count_long;
    endcase
    count_bad = (count_code[1] && (count_lead[5:0] != '0 || count_next != '0 || (count_code[0] && count_upper)))
              || count_value == 16'hFFFF;
  end

  assign range_count = count_value;
  assign fields_total = {1'b0, range_count, 1'b0} + (ecn ? 18'd8 : 18'd5);

endmodule
