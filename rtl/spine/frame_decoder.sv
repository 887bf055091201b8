module frame_decoder import ack_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic open_ports,
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [255:0] rx_data,
  input  logic rx_first,
  input  logic rx_last,
  input  logic [4:0] rx_bytes,
  input  logic [8:0] rx_conn,
  input  logic rx_space,
  input  logic [15:0] now,
  input  logic [4:0] exponent,
  input  logic [3:0] tick_shift,
  output logic up_valid,
  output logic [UP_BITS-1:0] up_record,
  input  logic up_grant,
  output logic frame_pulse,
  output logic malformed_pulse
);

  localparam int SLOTS = 2 * RANGES;

  typedef struct packed {
    logic [15:0] stamp;
    logic space;
    logic [8:0] conn;
    logic [4:0] bytes;
    logic last;
    logic first;
    logic [255:0] data;
  } beat_t;

  function automatic logic [61:0] varint_value(logic [63:0] window);
    case (window[7:6])
      2'd0: return {56'd0, window[5:0]};
      2'd1: return {48'd0, window[5:0], window[15:8]};
      2'd2: return {32'd0, window[5:0], window[15:8], window[23:16], window[31:24]};
      default: return {window[5:0], window[15:8], window[23:16], window[31:24],
                       window[39:32], window[47:40], window[55:48], window[63:56]};
    endcase
  endfunction

  // low 16 bits of a field, saturated, from its length code, upper-byte flag and last two bytes
  function automatic logic [15:0] field_value(logic [1:0] code, logic saturates, logic [15:0] tail);
    case (code)
      2'd0: return {10'd0, tail[5:0]};
      2'd1: return {2'd0, tail[13:0]};
      default: return saturates ? 16'hFFFF : tail;
    endcase
  endfunction

  // stall control
  logic advance;
  logic accept;
  logic head_take;
  logic d1_load;
  logic skid_valid;
  logic head_valid;
  logic d1_valid;
  logic d2_valid;
  logic d3_valid;
  logic d2_consume;
  logic d2_emit;
  logic d2_malformed;

  assign advance = !up_valid || up_grant;
  assign accept = rx_valid && rx_ready;
  assign d1_load = advance && (!d1_valid || d2_consume);
  assign head_take = !head_valid || d1_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      up_valid <= 1'b0;
      rx_ready <= 1'b0;
      frame_pulse <= 1'b0;
      malformed_pulse <= 1'b0;
    end else begin
      assert (!(accept && skid_valid));
      skid_valid <= !head_take && (skid_valid || accept);
      if (head_take)
        head_valid <= skid_valid || accept;
      if (d1_load)
        d1_valid <= head_valid;
      if (advance) begin
        d2_valid <= d1_valid && d2_emit;
        d3_valid <= d2_valid;
        up_valid <= d3_valid;
      end
      rx_ready <= open_ports && !(!head_take && (skid_valid || accept));
      frame_pulse <= accept && rx_first;
      malformed_pulse <= advance && d1_valid && d2_malformed;
    end
  end

  // stage clock gates
  logic skid_clk;
  logic head_clk;
  logic d1_clk;
  logic d2_clk;
  logic d3_clk;
  logic d4_clk;

  clock_gate skid_gate (.clk, .enable(accept), .test_enable, .gated_clk(skid_clk));
  clock_gate head_gate (.clk, .enable(head_take), .test_enable, .gated_clk(head_clk));
  clock_gate d1_gate (.clk, .enable(d1_load && head_valid), .test_enable, .gated_clk(d1_clk));
  clock_gate d2_gate (.clk, .enable((advance && d1_valid) || rst), .test_enable, .gated_clk(d2_clk));
  clock_gate d3_gate (.clk, .enable(advance && d2_valid), .test_enable, .gated_clk(d3_clk));
  clock_gate d4_gate (.clk, .enable(advance && d3_valid), .test_enable, .gated_clk(d4_clk));

  // edge 0: skid buffer and head register
  beat_t incoming;
  beat_t skid;
  beat_t head;

  always_comb begin
    incoming.stamp = now;
    incoming.space = rx_space;
    incoming.conn = rx_conn;
    incoming.bytes = rx_bytes;
    incoming.last = rx_last;
    incoming.first = rx_first;
    incoming.data = rx_data;
  end

  always_ff @(posedge skid_clk)
    skid <= incoming;

  always_ff @(posedge head_clk)
    head <= skid_valid ? skid : incoming;

  // D1: field starts
  logic [63:0] codes;
  logic [2:0] carry_distance;
  logic [2:0] entry;
  logic [31:0] starts;
  logic [2:0] exit_distance;

  always_comb
    for (int p = 0; p < 32; p++)
      codes[2 * p +: 2] = head.data[8 * p + 6 +: 2];

  assign entry = head.first ? 3'd0 : carry_distance;

  decoder_starts start_scan (.codes, .entry, .starts, .exit_distance);

  logic [255:0] d1_data;
  logic [31:0] d1_starts;
  logic d1_end_start;
  logic [2:0] d1_entry;
  logic d1_first;
  logic d1_last;
  logic [5:0] d1_size;
  logic [8:0] d1_conn;
  logic d1_space;
  logic [15:0] d1_stamp;

  always_ff @(posedge d1_clk) begin
    carry_distance <= exit_distance;
    d1_data <= head.data;
    d1_starts <= starts;
    d1_end_start <= exit_distance == 3'd0;
    d1_entry <= entry;
    d1_first <= head.first;
    d1_last <= head.last;
    d1_size <= (head.last && head.bytes != 5'd0) ? {1'b0, head.bytes} : 6'd32;
    d1_conn <= head.conn;
    d1_space <= head.space;
    d1_stamp <= head.stamp;
  end

  // D2 frame state
  logic open;
  logic discard;
  logic [5:0] pass_base;
  logic [16:0] ranges_left;
  logic [17:0] fields_left;
  logic range0_pending;
  logic parity;
  logic [15:0] saved_gap;
  logic [1:0] carry_code;
  logic carry_saturates;
  logic [7:0] carry_byte;

  // D2: field keys, extraction and frame checks
  logic [7:0] bytes_in [32];
  logic [1:0] code [32];
  logic fits [32];
  logic saturates [32];
  logic [5:0] count [33];
  logic [5:0] key [33];
  logic [SLOTS:0] match [33];
  logic [SLOTS:0] carried_match;
  logic [SLOTS:0] present;
  logic [15:0] value [SLOTS];

  logic type_ok;
  logic ecn;
  logic [31:0] largest;
  logic [30:0] delay;
  logic delay_large;
  logic [15:0] range_count;
  logic count_bad;
  logic header_complete;
  logic [17:0] fields_total;

  logic fresh;
  logic carried;
  logic saved;
  logic [5:0] offset;
  logic [5:0] origin;
  logic carried_saturates;
  logic [16:0] left;
  logic pending0;
  logic [RANGES-1:0] in_range;
  logic [RANGES-1:0] real_range;
  logic [RANGES-1:0] dangling;
  logic [15:0] gap [RANGES];
  logic [15:0] length [RANGES];
  logic [RANGES-1:0] range_valid;
  logic [2:0] real_count;
  logic more;
  logic [5:0] start_count;
  logic incomplete;
  logic [17:0] fields_expected;
  logic too_many;
  logic end_ok;
  logic parity_next;
  logic [1:0] straddle_code;
  logic straddle_saturates;
  logic [15:0] dangling_gap;
  logic first_bad;
  logic body_bad;
  logic normal;
  logic abort;

  always_comb begin
    logic [63:0] window_delay;
    logic [63:0] window_count;
    logic [61:0] count_value;
    logic [61:0] delay_value;
    logic [4:0] delay_at;
    logic [4:0] count_at;
    logic [5:0] header_end;
    logic [1:0] slot_code;
    logic slot_saturates;
    logic [15:0] slot_tail;
    logic [7:0] previous_byte;

    for (int p = 0; p < 32; p++) begin
      bytes_in[p] = d1_data[8 * p +: 8];
      code[p] = bytes_in[p][7:6];
      fits[p] = 7'(p) + (7'd1 << code[p]) <= {1'b0, d1_size};
    end

    // upper bytes of a field that is 4 or 8 bytes long, clipped at the beat end
    for (int p = 0; p < 32; p++) begin
      saturates[p] = 1'b0;
      if (code[p][1]) begin
        saturates[p] = bytes_in[p][5:0] != 6'd0;
        for (int k = 1; k < 6; k++)
          if (p + k < 32 && (k == 1 || code[p][0]))
            saturates[p] = saturates[p] | (bytes_in[p + k] != 8'd0);
      end
    end

    // header of a first beat
    type_ok = bytes_in[0] == 8'h02 || bytes_in[0] == 8'h03;
    ecn = bytes_in[0][0];
    largest = 32'(varint_value(d1_data[8 +: 64]));
    delay_at = 5'd1 + (5'd1 << code[1]);
    window_delay = '0;
    for (int k = 2; k <= 9; k++)
      if (delay_at == 5'(k))
        window_delay = d1_data[8 * k +: 64];
    delay_value = varint_value(window_delay);
    delay = delay_value[30:0];
    delay_large = delay_value[61:31] != '0;
    count_at = delay_at + (5'd1 << window_delay[7:6]);
    window_count = '0;
    for (int k = 3; k <= 17; k++)
      if (count_at == 5'(k))
        window_count = d1_data[8 * k +: 64];
    count_value = varint_value(window_count);
    range_count = count_value[15:0];
    count_bad = count_value[61:16] != '0 || range_count == 16'hFFFF;
    header_end = {1'b0, count_at} + (6'd1 << window_count[7:6]);
    header_complete = header_end <= d1_size;
    fields_total = {1'b0, range_count, 1'b0} + (ecn ? 18'd8 : 18'd5);

    // keys: order of each field start relative to the current pass
    fresh = d1_first && pass_base == 6'd0;
    carried = !d1_first && d1_entry != 3'd0;
    saved = !d1_first && parity && pass_base == 6'd0;
    offset = d1_first ? 6'd61 : {5'd0, parity};
    origin = offset + {5'd0, carried} - pass_base;
    for (int b = 0; b < 8; b++) begin
      count[4 * b] = origin;
      for (int a = 0; a < b; a++)
        count[4 * b] = count[4 * b] + 6'(d1_starts[4 * a]) + 6'(d1_starts[4 * a + 1])
                     + 6'(d1_starts[4 * a + 2]) + 6'(d1_starts[4 * a + 3]);
      for (int x = 1; x < 4; x++)
        count[4 * b + x] = count[4 * b + x - 1] + 6'(d1_starts[4 * b + x - 1]);
    end
    count[32] = count[28] + 6'(d1_starts[28]) + 6'(d1_starts[29]) + 6'(d1_starts[30]) + 6'(d1_starts[31]);
    for (int p = 0; p <= 32; p++) begin
      key[p] = count[p];
      for (int j = 0; j <= SLOTS; j++)
        match[p][j] = (p < 32 ? d1_starts[p] : d1_end_start) && key[p] == 6'(j);
    end
    for (int j = 0; j <= SLOTS; j++)
      carried_match[j] = carried && offset - pass_base == 6'(j);

    // field carried over from the previous beat
    carried_saturates = carry_saturates;
    for (int x = 0; x < 5; x++)
      if (3'(x + 3) <= d1_entry)
        carried_saturates = carried_saturates | (bytes_in[x] != 8'd0);

    // one-hot extraction per slot
    for (int j = 0; j < SLOTS; j++) begin
      slot_code = carried_match[j] ? carry_code : 2'd0;
      slot_saturates = carried_match[j] && carried_saturates;
      slot_tail = '0;
      for (int p = 0; p < 32; p++) begin
        slot_code = slot_code | ({2{match[p][j]}} & code[p]);
        slot_saturates = slot_saturates | (match[p][j] && saturates[p]);
      end
      for (int p = 1; p <= 32; p++) begin
        previous_byte = p >= 2 ? bytes_in[p - 2] : carry_byte;
        slot_tail = slot_tail | ({16{match[p][j + 1]}} & {previous_byte, bytes_in[p - 1]});
      end
      value[j] = (saved && j == 0) ? saved_gap : field_value(slot_code, slot_saturates, slot_tail);
    end
    for (int j = 0; j <= SLOTS; j++) begin
      present[j] = (carried_match[j] && 6'(d1_entry) <= d1_size) || (saved && j == 0);
      for (int p = 0; p < 32; p++)
        present[j] = present[j] || (match[p][j] && fits[p]);
    end

    // ranges of this pass
    left = fresh ? {1'b0, range_count} + 17'd1 : ranges_left;
    pending0 = fresh || range0_pending;
    real_count = '0;
    dangling_gap = '0;
    for (int i = 0; i < RANGES; i++) begin
      in_range[i] = left > 17'(i);
      real_range[i] = present[2 * i + 1] && in_range[i];
      dangling[i] = present[2 * i] && !present[2 * i + 1] && in_range[i];
      gap[i] = value[2 * i];
      length[i] = value[2 * i + 1];
      range_valid[i] = real_range[i];
      real_count = real_count + 3'(real_range[i]);
      if (dangling[i])
        dangling_gap = dangling_gap | gap[i];
    end
    // first update previous_byte the first range is complete: [largest, largest]
    if (fresh && !present[1]) begin
      range_valid[0] = 1'b1;
      length[0] = '0;
    end
    more = present[SLOTS] && left > 17'(RANGES);

    // frame length checks
    start_count = '0;
    incomplete = carried && 6'(d1_entry) > d1_size;
    parity_next = offset[0] ^ (carried && !incomplete);
    straddle_code = '0;
    straddle_saturates = 1'b0;
    for (int p = 0; p < 32; p++) begin
      if (d1_starts[p] && 6'(p) < d1_size) begin
        start_count = start_count + 6'd1;
        incomplete = incomplete || !fits[p];
      end
      parity_next = parity_next ^ (d1_starts[p] && fits[p]);
      if (p >= 25 && d1_starts[p] && !fits[p]) begin
        straddle_code = straddle_code | code[p];
        straddle_saturates = straddle_saturates | saturates[p];
      end
    end
    fields_expected = d1_first ? fields_total : fields_left;
    too_many = 18'(start_count) > fields_expected;
    end_ok = 18'(start_count) == fields_expected && !incomplete;
    first_bad = !type_ok || count_bad || (d1_last && !header_complete) || too_many || (d1_last && !end_ok);
    body_bad = too_many || (d1_last && !end_ok);

    // beat disposition
    normal = 1'b0;
    abort = 1'b0;
    d2_malformed = 1'b0;
    d2_consume = 1'b0;
    d2_emit = 1'b0;
    if (d1_first && open) begin
      abort = 1'b1;
      d2_malformed = 1'b1;
    end else if (d1_first) begin
      d2_malformed = first_bad;
      normal = !first_bad;
    end else if (discard) begin
      d2_consume = 1'b1;
    end else if (!open) begin
      d2_malformed = 1'b1;
      d2_consume = 1'b1;
    end else begin
      d2_malformed = body_bad;
      abort = body_bad;
      normal = !body_bad;
    end
    if (normal) begin
      d2_consume = !more;
      d2_emit = fresh || real_range != '0 || (d1_last && !more);
    end
    if (abort) begin
      d2_emit = 1'b1;
      d2_consume = !d1_first;
    end
    if (d2_malformed && !abort)
      d2_consume = 1'b1;
  end

  always_ff @(posedge d2_clk) begin
    if (rst) begin
      open <= 1'b0;
      discard <= 1'b0;
      pass_base <= '0;
    end else begin
      if (d1_first && open) begin
        open <= 1'b0;
      end else if (d1_first) begin
        discard <= first_bad && !d1_last;
        if (normal && !more)
          open <= !d1_last;
      end else if (discard) begin
        if (d1_last)
          discard <= 1'b0;
      end else if (!open) begin
        discard <= !d1_last;
      end else if (body_bad) begin
        open <= 1'b0;
        discard <= !d1_last;
      end else if (!more && d1_last) begin
        open <= 1'b0;
      end
      if (normal)
        pass_base <= more ? pass_base + 6'(SLOTS) : 6'd0;
    end
  end

  always_ff @(posedge d2_clk) begin
    if (normal) begin
      ranges_left <= left - 17'(real_count);
      range0_pending <= pending0 && !real_range[0];
      if (!more) begin
        fields_left <= fields_expected - 18'(start_count);
        parity <= parity_next;
        carry_code <= straddle_code;
        carry_saturates <= straddle_saturates;
        carry_byte <= bytes_in[31];
        if (dangling != '0)
          saved_gap <= dangling_gap;
      end
    end
  end

  logic d2_abort;
  logic d2_first;
  logic d2_last;
  logic d2_range0;
  logic [31:0] d2_largest;
  logic [30:0] d2_delay;
  logic d2_delay_large;
  logic [15:0] d2_stamp;
  logic [8:0] d2_conn;
  logic d2_space;
  logic [15:0] d2_gap [RANGES];
  logic [15:0] d2_length [RANGES];
  logic [RANGES-1:0] d2_range_valid;

  always_ff @(posedge d2_clk) begin
    d2_abort <= abort;
    d2_first <= fresh && normal;
    d2_last <= abort || (d1_last && !more);
    d2_range0 <= pending0;
    d2_largest <= largest;
    d2_delay <= delay;
    d2_delay_large <= delay_large;
    d2_stamp <= d1_stamp;
    d2_conn <= d1_conn;
    d2_space <= d1_space;
    d2_gap <= gap;
    d2_length <= length;
    d2_range_valid <= abort ? '0 : range_valid;
  end

  // D3: frame constants, scaled delay, offsets of each range below its origin
  logic [31:0] frame_largest;
  logic [15:0] frame_delay;
  logic [15:0] frame_stamp;
  logic [8:0] frame_conn;
  logic frame_space;
  logic [15:0] scaled_delay;
  logic [19:0] lo_offset [RANGES];
  logic [19:0] hi_offset [RANGES];

  decoder_delay delay_scale (
    .delay(d2_delay),
    .delay_large(d2_delay_large),
    .exponent,
    .tick_shift,
    .scaled(scaled_delay)
  );

  always_comb begin
    logic [15:0] below [RANGES];
    logic [1:0] spacing [RANGES];

    for (int i = 0; i < RANGES; i++) begin
      below[i] = (i == 0 && d2_range0) ? 16'd0 : d2_gap[i];
      spacing[i] = (i == 0 && d2_range0) ? 2'd0 : 2'd2;
    end
    for (int i = 0; i < RANGES; i++) begin
      lo_offset[i] = '0;
      for (int j = 0; j <= i; j++)
        lo_offset[i] = lo_offset[i] + 20'(below[j]) + 20'(d2_length[j]) + 20'(spacing[j]);
      hi_offset[i] = 20'(below[i]) + 20'(spacing[i]);
      for (int j = 0; j < i; j++)
        hi_offset[i] = hi_offset[i] + 20'(below[j]) + 20'(d2_length[j]) + 20'(spacing[j]);
    end
  end

  always_ff @(posedge d3_clk) begin
    if (d2_first) begin
      frame_largest <= d2_largest;
      frame_delay <= scaled_delay;
      frame_stamp <= d2_stamp;
      frame_conn <= d2_conn;
      frame_space <= d2_space;
    end
  end

  logic d3_abort;
  logic d3_first;
  logic d3_last;
  logic [31:0] d3_largest;
  logic [15:0] d3_delay;
  logic [15:0] d3_stamp;
  logic [8:0] d3_conn;
  logic d3_space;
  logic [19:0] d3_lo_offset [RANGES];
  logic [19:0] d3_hi_offset [RANGES];
  logic [RANGES-1:0] d3_range_valid;

  always_ff @(posedge d3_clk) begin
    d3_abort <= d2_abort;
    d3_first <= d2_first;
    d3_last <= d2_last;
    d3_largest <= d2_first ? d2_largest : frame_largest;
    d3_delay <= d2_first ? scaled_delay : frame_delay;
    d3_stamp <= d2_first ? d2_stamp : frame_stamp;
    d3_conn <= d2_first ? d2_conn : frame_conn;
    d3_space <= d2_first ? d2_space : frame_space;
    d3_lo_offset <= lo_offset;
    d3_hi_offset <= hi_offset;
    d3_range_valid <= d2_range_valid;
  end

  // D4: absolute range bounds and the update record
  logic [31:0] running_lo;
  logic [31:0] range_origin;
  logic [31:0] lo [RANGES];
  logic [31:0] hi [RANGES];
  logic [31:0] lo_next;
  logic [UP_BITS-1:0] record;

  assign range_origin = d3_first ? d3_largest : running_lo;

  always_comb begin
    lo_next = running_lo;
    record = '0;
    record[UP_KIND +: 3] = d3_abort ? KIND_ABORT : KIND_ACK;
    record[UP_FIRST] = d3_first;
    record[UP_LAST] = d3_last;
    record[UP_CONN +: 9] = d3_conn;
    record[UP_SPACE] = d3_space;
    record[UP_PN +: 32] = d3_largest;
    record[UP_DELAY +: 16] = d3_delay;
    record[UP_TIME +: 16] = d3_stamp;
    for (int i = 0; i < RANGES; i++) begin
      lo[i] = range_origin - 32'(d3_lo_offset[i]);
      hi[i] = range_origin - 32'(d3_hi_offset[i]);
      record[UP_RANGES + RANGE_BITS * i +: RANGE_BITS] = {d3_range_valid[i], hi[i], lo[i]};
      if (d3_range_valid[i])
        lo_next = lo[i];
    end
  end

  always_ff @(posedge d4_clk) begin
    running_lo <= lo_next;
    up_record <= record;
  end

endmodule
