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
  logic frame_clk;
  logic d3_first;

  clock_gate skid_gate (.clk, .enable(accept), .test_enable, .gated_clk(skid_clk));
  clock_gate head_gate (.clk, .enable(head_take), .test_enable, .gated_clk(head_clk));
  clock_gate d1_gate (.clk, .enable(d1_load && head_valid), .test_enable, .gated_clk(d1_clk));
  clock_gate d2_gate (.clk, .enable((advance && d1_valid) || rst), .test_enable, .gated_clk(d2_clk));
  clock_gate d3_gate (.clk, .enable(advance && d2_valid), .test_enable, .gated_clk(d3_clk));
  clock_gate d4_gate (.clk, .enable(advance && d3_valid), .test_enable, .gated_clk(d4_clk));
  clock_gate frame_gate (.clk, .enable(advance && d3_valid && d3_first), .test_enable, .gated_clk(frame_clk));

  // edge 0: skid buffer, head register and block tables of the beat
  beat_t incoming;
  beat_t skid;
  beat_t arriving;
  logic [255:0] head_data;
  logic head_first;
  logic head_last;
  logic [8:0] head_conn;
  logic head_space;
  logic [15:0] head_stamp;
  logic [5:0] arriving_size;
  logic [63:0] arriving_codes;
  logic [143:0] arriving_tables;
  logic [5:0] head_size;
  logic [143:0] head_tables;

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

  assign arriving = skid_valid ? skid : incoming;
  assign arriving_size = (arriving.last && arriving.bytes != '0) ? {1'b0, arriving.bytes} : 6'd32;

  // bytes past the end of a last beat parse as 1-byte fields, so the end of the frame is a field start
  always_comb
    for (int p = 0; p < 32; p++)
      arriving_codes[2 * p +: 2] = (6'(p) < arriving_size) ? arriving.data[8 * p + 6 +: 2] : 2'd0;

  for (genvar b = 0; b < 8; b++) begin : block
    decoder_table block_table (
      .codes(arriving_codes[8 * b +: 8]),
      .exits(arriving_tables[18 * b +: 12]),
      .follows(arriving_tables[18 * b + 12 +: 6])
    );
  end

  always_ff @(posedge head_clk) begin
    head_data <= arriving.data;
    head_first <= arriving.first;
    head_last <= arriving.last;
    head_conn <= arriving.conn;
    head_space <= arriving.space;
    head_stamp <= arriving.stamp;
    head_size <= arriving_size;
    head_tables <= arriving_tables;
  end

  // D1: field starts, block start counts and the header of a first beat
  logic [2:0] carry_distance;
  logic [2:0] entry;
  logic [31:0] starts;
  logic [2:0] exit_distance;
  logic [23:0] block_counts;
  logic type_ok;
  logic [31:0] largest;
  logic [15:0] scaled_delay;
  logic [15:0] range_count;
  logic count_bad;
  logic [17:0] fields_total;

  assign entry = head_first ? 3'd0 : carry_distance;

  decoder_starts start_scan (.tables(head_tables), .entry, .starts, .exit_distance, .block_counts);

  decoder_header header (
    .head_bytes(head_data[199:0]),
    .exponent,
    .tick_shift,
    .type_ok,
    .largest,
    .delay(scaled_delay),
    .range_count,
    .count_bad,
    .fields_total
  );

  logic [255:0] d1_data;
  logic [32:0] d1_starts;
  logic [23:0] d1_block_counts;
  logic [5:0] d1_size;
  logic d1_straddle;
  logic d1_carried;
  logic [2:0] d1_entry;
  logic d1_first;
  logic d1_last;
  logic [8:0] d1_conn;
  logic d1_space;
  logic [15:0] d1_stamp;
  logic d1_type_ok;
  logic [31:0] d1_largest;
  logic [15:0] d1_delay;
  logic [15:0] d1_range_count;
  logic d1_count_bad;
  logic [17:0] d1_fields_total;

  always_ff @(posedge d1_clk) begin
    carry_distance <= exit_distance;
    d1_data <= head_data;
    d1_starts <= {exit_distance == 3'd0, starts};
    d1_block_counts <= block_counts;
    d1_size <= head_size;
    d1_straddle <= !head_last && exit_distance != 3'd0;
    d1_carried <= !head_first && carry_distance != 3'd0;
    d1_entry <= entry;
    d1_first <= head_first;
    d1_last <= head_last;
    d1_conn <= head_conn;
    d1_space <= head_space;
    d1_stamp <= head_stamp;
    d1_type_ok <= type_ok;
    d1_largest <= largest;
    d1_delay <= scaled_delay;
    d1_range_count <= range_count;
    d1_count_bad <= count_bad;
    d1_fields_total <= fields_total;
  end

  // D2 frame state
  logic open;
  logic discard;
  logic pass_first;
  logic [6:0] pass_origin;
  logic [6:0] pass_avail;
  logic phase;
  logic [16:0] ranges_left;
  logic [17:0] fields_left;
  logic range0_pending;
  logic [15:0] saved_gap;
  logic [1:0] carry_code;
  logic carry_saturates;
  logic [7:0] carry_byte;

  // D2: pass window, field values and frame checks
  logic [5:0] start_count;
  logic [5:0] beat_count;
  logic beat_exact;
  logic [6:0] origin;
  logic [6:0] avail;
  logic [6:0] base;
  logic fresh;
  logic saved;
  logic [16:0] left;
  logic many;
  logic more;
  logic [17:0] fields_expected;
  logic too_many;
  logic end_ok;
  logic first_bad;
  logic body_bad;
  logic normal;
  logic abort;
  logic pending0;

  // the count excludes the 1-byte fields that pad a last beat, (32 - size) of them when the frame ends cleanly
  assign beat_count = start_count + {~d1_size[5], d1_size[4:0]};

  always_comb begin
    beat_exact = 1'b0;
    for (int p = 1; p <= 32; p++)
      beat_exact = beat_exact | (d1_starts[p] && d1_size == 6'(p));
  end

  always_comb begin
    origin = pass_first ? (d1_first ? -7'sd3 : {6'd0, phase}) : pass_origin;
    avail = pass_first ? origin + 7'(d1_carried) + 7'(beat_count) - 7'(d1_straddle) : pass_avail;
    base = origin + 7'(d1_carried);
    fresh = d1_first && pass_first;
    saved = !d1_first && pass_first && phase;
    left = fresh ? {1'b0, d1_range_count} + 17'd1 : ranges_left;
    many = fresh ? d1_range_count >= 16'(RANGES) : ranges_left > 17'(RANGES);
    more = $signed(avail) > $signed(7'(SLOTS)) && many;
    pending0 = fresh || range0_pending;

    fields_expected = d1_first ? d1_fields_total : fields_left;
    too_many = 18'(beat_count) > fields_expected;
    end_ok = beat_exact && 18'(beat_count) == fields_expected;
    first_bad = !d1_type_ok || d1_count_bad || too_many || (d1_last && !end_ok);
    body_bad = too_many || (d1_last && !end_ok);

    normal = 1'b0;
    abort = 1'b0;
    d2_malformed = 1'b0;
    d2_consume = 1'b0;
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
    if (normal)
      d2_consume = !more;
    if (abort)
      d2_consume = !d1_first;
    if (d2_malformed && !abort)
      d2_consume = 1'b1;
  end

  // field values of the pass
  logic [4*RANGES-1:0] slot_codes;
  logic [2*RANGES-1:0] slot_saturates;
  logic [32*RANGES-1:0] slot_tails;
  logic [1:0] straddle_code;
  logic straddle_saturates;

  decoder_fields fields (
    .data(d1_data),
    .starts(d1_starts),
    .block_counts(d1_block_counts),
    .base,
    .start_count,
    .codes(slot_codes),
    .saturates(slot_saturates),
    .tails(slot_tails),
    .straddle_code,
    .straddle_saturates
  );

  // field carried over from the previous beat, ending at byte d1_entry
  logic carried_saturates;
  logic [15:0] carried_tail;

  always_comb begin
    carried_saturates = carry_saturates;
    for (int x = 0; x < 5; x++)
      if (3'(x + 3) <= d1_entry)
        carried_saturates = carried_saturates | (d1_data[8 * x +: 8] != 8'd0);
    carried_tail = {carry_byte, d1_data[7:0]};
    for (int d = 2; d < 8; d++)
      if (d1_entry == 3'(d))
        carried_tail = {d1_data[8 * (d - 2) +: 8], d1_data[8 * (d - 1) +: 8]};
  end

  logic [SLOTS-1:0] present;
  logic [SLOTS-1:0] carried_hit;
  logic [15:0] value [SLOTS];
  logic [RANGES-1:0] in_range;
  logic [RANGES-1:0] real_range;
  logic [RANGES-1:0] range_valid;
  logic [RANGES-1:0] dangling;
  logic [15:0] dangling_gap;
  logic [2:0] real_count;
  logic [15:0] gap [RANGES];
  logic [15:0] length [RANGES];

  always_comb begin
    logic [1:0] code;
    logic saturates;
    logic [15:0] tail;

    for (int j = 0; j < SLOTS; j++) begin
      present[j] = $signed(7'(j)) < $signed(avail);
      carried_hit[j] = d1_carried && origin == 7'(j);
      code = slot_codes[2 * j +: 2] | ({2{carried_hit[j]}} & carry_code);
      saturates = slot_saturates[j] | (carried_hit[j] & carried_saturates);
      tail = slot_tails[16 * j +: 16] | ({16{carried_hit[j]}} & carried_tail);
      value[j] = (saved && j == 0) ? saved_gap : field_value(code, saturates, tail);
    end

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
      dangling_gap = dangling_gap | ({16{dangling[i]}} & gap[i]);
    end

    // first update before the first range is complete: [largest, largest]
    if (fresh && !present[1]) begin
      range_valid[0] = 1'b1;
      length[0] = '0;
    end
    d2_emit = abort || (normal && (fresh || real_range != '0 || (d1_last && !more)));
  end

  always_ff @(posedge d2_clk) begin
    if (rst) begin
      open <= 1'b0;
      discard <= 1'b0;
      pass_first <= 1'b1;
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
      pass_first <= d2_consume || !normal;
    end
  end

  always_ff @(posedge d2_clk) begin
    pass_origin <= origin - 7'(SLOTS);
    pass_avail <= avail - 7'(SLOTS);
    if (normal) begin
      ranges_left <= left - 17'(real_count);
      range0_pending <= pending0 && !real_range[0];
      if (!more) begin
        fields_left <= fields_expected - 18'(beat_count);
        phase <= avail[0];
        carry_code <= straddle_code;
        carry_saturates <= straddle_saturates;
        carry_byte <= d1_data[255:248];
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
  logic [15:0] d2_delay;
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
    d2_largest <= d1_largest;
    d2_delay <= d1_delay;
    d2_stamp <= d1_stamp;
    d2_conn <= d1_conn;
    d2_space <= d1_space;
    d2_gap <= gap;
    d2_length <= length;
    d2_range_valid <= abort ? '0 : range_valid;
  end

  // D3: offsets of each range below the update's origin
  logic [19:0] lo_offset [RANGES];
  logic [19:0] hi_offset [RANGES];

  always_comb begin
    logic [16:0] below [RANGES];
    logic [17:0] span [RANGES];

    for (int i = 0; i < RANGES; i++) begin
      below[i] = (i == 0 && d2_range0) ? 17'd0 : {1'b0, d2_gap[i]} + 17'd2;
      span[i] = 18'(below[i]) + 18'(d2_length[i]);
    end
    for (int i = 0; i < RANGES; i++) begin
      hi_offset[i] = 20'(below[i]);
      for (int k = 0; k < i; k++)
        hi_offset[i] = hi_offset[i] + 20'(span[k]);
      lo_offset[i] = hi_offset[i] + 20'(d2_length[i]);
    end
  end

  logic d3_abort;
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
    d3_largest <= d2_largest;
    d3_delay <= d2_delay;
    d3_stamp <= d2_stamp;
    d3_conn <= d2_conn;
    d3_space <= d2_space;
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
  logic record_abort;
  logic record_first;
  logic record_last;
  logic [8:0] record_conn;
  logic record_space;
  logic [31:0] record_largest;
  logic [15:0] record_delay;
  logic [15:0] record_stamp;
  logic [RANGES*RANGE_BITS-1:0] record_ranges;

  assign range_origin = d3_first ? d3_largest : running_lo;

  always_comb begin
    lo_next = running_lo;
    for (int i = 0; i < RANGES; i++) begin
      lo[i] = range_origin - 32'(d3_lo_offset[i]);
      hi[i] = range_origin - 32'(d3_hi_offset[i]);
      if (d3_range_valid[i])
        lo_next = lo[i];
    end
  end

  always_ff @(posedge d4_clk) begin
    running_lo <= lo_next;
    record_abort <= d3_abort;
    record_first <= d3_first;
    record_last <= d3_last;
    for (int i = 0; i < RANGES; i++)
      record_ranges[RANGE_BITS * i +: RANGE_BITS] <= {d3_range_valid[i], hi[i], lo[i]};
  end

  // frame constants stay in the record from the first update to the last
  always_ff @(posedge frame_clk) begin
    record_conn <= d3_conn;
    record_space <= d3_space;
    record_largest <= d3_largest;
    record_delay <= d3_delay;
    record_stamp <= d3_stamp;
  end

  always_comb begin
    up_record = '0;
    up_record[UP_KIND +: 3] = record_abort ? KIND_ABORT : KIND_ACK;
    up_record[UP_FIRST] = record_first;
    up_record[UP_LAST] = record_last;
    up_record[UP_CONN +: 9] = record_conn;
    up_record[UP_SPACE] = record_space;
    up_record[UP_PN +: 32] = record_largest;
    up_record[UP_DELAY +: 16] = record_delay;
    up_record[UP_TIME +: 16] = record_stamp;
    up_record[UP_RANGES +: RANGES * RANGE_BITS] = record_ranges;
  end

endmodule
