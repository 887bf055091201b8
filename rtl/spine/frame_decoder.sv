module frame_decoder import ack_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic open_ports,
  input  logic port_reset,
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

  // three operands to a sum and a shifted carry
  function automatic logic [15:0] carry_save(logic [7:0] a, logic [7:0] b, logic [7:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // sign of sum + carry + carry_in
  function automatic logic negative(logic [7:0] sum, logic [7:0] carry, logic carry_in);
    return 1'((sum + carry + 8'(carry_in)) >> 7);
  endfunction

  // sum + carry == target modulo 256, checked against the carries the target would need
  function automatic logic sum_is(logic [7:0] sum, logic [7:0] carry, logic [7:0] target);
    return (sum ^ carry ^ target) == 8'((sum & carry | (sum | carry) & ~target) << 1);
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
  logic ready_q;
  logic accept;
  logic arriving_valid;
  logic skid_valid;
  logic [7:0] skid_select;
  logic skid_next;
  logic head_valid;
  logic d1_valid;
  logic d2_valid;
  logic d3_valid;
  logic d2_consume;
  logic d2_emit;
  logic d2_malformed;
  logic d2_repeat;
  logic [1:0] load_if;
  logic [1:0] take_if;
  logic [1:0] skid_if;
  logic [1:0] head_if;
  logic [1:0] d1_if;
  logic [1:0] ready_if;
  logic d1_load;
  logic head_take;

  // The port's own synchroniser shuts it one edge before rst acts, so no beat is taken at the edge
  // that resets the decoder.
  assign rx_ready = ready_q && !port_reset;

  assign advance = !up_valid || up_grant;
  assign accept = rx_valid && rx_ready;
  assign arriving_valid = skid_valid || accept;

  // the pass decision is the last control input to settle, so every term is formed for both outcomes and selected by it
  always_comb
    for (int c = 0; c < 2; c++) begin
      load_if[c] = advance && (!d1_valid || c == 1);
      take_if[c] = !head_valid || load_if[c];
      skid_if[c] = !take_if[c] && arriving_valid;
      head_if[c] = take_if[c] ? arriving_valid : head_valid;
      d1_if[c] = load_if[c] ? head_valid : d1_valid;
      ready_if[c] = open_ports && !skid_if[c];
    end

  assign d1_load = d2_consume ? load_if[1] : load_if[0];
  assign head_take = d2_consume ? take_if[1] : take_if[0];
  assign skid_next = d2_consume ? skid_if[1] : skid_if[0];

  // Gate-level runs start every flop at random, and the reset's synchroniser gives random
  // values for two cycles, so the checks wait until reset has been seen in three cycles running.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_enabled;

  always @(posedge clk) begin
    if (reset_cycles != 2'd3)
      reset_cycles <= rst ? reset_cycles + 2'd1 : 2'd0;
  end

  assign checks_enabled = reset_cycles == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      up_valid <= 1'b0;
      ready_q <= 1'b0;
      frame_pulse <= 1'b0;
      malformed_pulse <= 1'b0;
    end else begin
      assert (!(accept && skid_valid) || !checks_enabled);
      head_valid <= d2_consume ? head_if[1] : head_if[0];
      d1_valid <= d2_consume ? d1_if[1] : d1_if[0];
      if (advance) begin
        d2_valid <= d1_valid && d2_emit;
        d3_valid <= d2_valid;
        up_valid <= d3_valid;
      end
      ready_q <= d2_consume ? ready_if[1] : ready_if[0];
      frame_pulse <= accept && rx_first;
      malformed_pulse <= advance && d1_valid && d2_malformed;
    end
  end

  // skid_valid and its copies
  // Each copy selects 32 bits of the beat for the head, so that no select net needs a buffer tree. Every copy
  // is a port register like skid_valid, and keep stops synthesis from merging them back into one.
  (* keep *)
  always_ff @(posedge clk)
    if (rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_next;

  for (genvar b = 0; b < 8; b++) begin : select_copy
    (* keep *)
    always_ff @(posedge clk)
      if (rst)
        skid_select[b] <= 1'b0;
      else
        skid_select[b] <= skid_next;
  end

  // stage clock gates
  logic skid_clk;
  logic head_clk;
  logic d1_clk;
  logic pass_clk;
  logic d2_clk;
  logic d3_clk;
  logic d4_clk;
  logic frame_clk;
  logic d3_first;

  clock_gate skid_gate (.clk, .enable(accept), .test_enable, .gated_clk(skid_clk));
  clock_gate head_gate (.clk, .enable(head_take), .test_enable, .gated_clk(head_clk));
  clock_gate d1_gate (.clk, .enable(d1_load && head_valid), .test_enable, .gated_clk(d1_clk));
  clock_gate pass_gate (.clk, .enable(advance && (d1_valid || head_valid)), .test_enable, .gated_clk(pass_clk));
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
  logic [31:0] arriving_in_frame;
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

  always_comb begin
    arriving.stamp = skid_valid ? skid.stamp : incoming.stamp;
    arriving.space = skid_valid ? skid.space : incoming.space;
    arriving.conn = skid_valid ? skid.conn : incoming.conn;
    arriving.bytes = skid_valid ? skid.bytes : incoming.bytes;
    arriving.last = skid_valid ? skid.last : incoming.last;
    arriving.first = skid_valid ? skid.first : incoming.first;
    for (int b = 0; b < 8; b++)
      arriving.data[32 * b +: 32] = skid_select[b] ? skid.data[32 * b +: 32] : incoming.data[32 * b +: 32];
  end

  assign arriving_size = (arriving.last && arriving.bytes != '0) ? {1'b0, arriving.bytes} : 6'd32;

  always_comb
    for (int p = 0; p < 32; p++) begin
      arriving_codes[2 * p +: 2] = arriving.data[8 * p + 6 +: 2];
      arriving_in_frame[p] = 6'(p) < arriving_size;
    end

  for (genvar b = 0; b < 8; b++) begin : block
    decoder_table block_table (
      .codes(arriving_codes[8 * b +: 8]),
      .in_frame(arriving_in_frame[4 * b +: 4]),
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
  logic [11:0] lead_counts;
  logic [15:0] pair_counts;
  logic head_carried;
  logic [4:0] head_pad;
  logic type_ok;
  logic [31:0] largest;
  logic [15:0] scaled_delay;
  logic [15:0] range_count;
  logic count_bad;
  logic [17:0] fields_total;

  assign entry = head_first ? 3'd0 : carry_distance;

  decoder_starts start_scan (.tables(head_tables), .entry, .starts, .exit_distance, .lead_counts, .pair_counts);

  assign head_carried = !head_first && carry_distance != 3'd0;
  assign head_pad = 5'(6'd32 - head_size);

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
  logic [11:0] d1_lead_counts;
  logic [3:0] d1_first_pair;
  logic [4:0] d1_first_half;
  logic [4:0] d1_three_pairs;
  logic [3:0] d1_last_pair;
  logic [5:0] d1_size;
  logic [4:0] d1_pad;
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
    d1_lead_counts <= lead_counts;
    d1_first_pair <= pair_counts[3:0];
    d1_first_half <= 5'(pair_counts[3:0]) + 5'(pair_counts[7:4]);
    d1_three_pairs <= 5'(pair_counts[3:0]) + 5'(pair_counts[7:4]) + 5'(pair_counts[11:8]);
    d1_last_pair <= pair_counts[15:12];
    d1_size <= head_size;
    d1_pad <= head_pad;
    d1_straddle <= !head_last && exit_distance != 3'd0;
    d1_carried <= head_carried;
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
  logic [6:0] pass_avail;
  logic phase;
  logic [16:0] ranges_left;
  logic [17:0] fields_left;
  logic range0_pending;
  logic [15:0] saved_gap;
  logic [1:0] carry_code;
  logic carry_saturates;
  logic [7:0] carry_byte;

  // pass setup, registered one pass ahead
  localparam int KEYS = SLOTS + 4;

  logic [6:0] origin;
  logic [6:0] bias;
  logic [7:0] beyond_base;
  logic [7*KEYS-1:0] targets;

  // D2: pass window and frame checks
  logic [5:0] start_count;
  logic [SLOTS-1:0] present;
  logic beyond;
  logic [6:0] avail;
  logic beat_exact;
  logic fresh;
  logic saved;
  logic [16:0] left;
  logic many;
  logic more;
  logic [17:0] fields_expected;
  logic fields_large;
  logic [7:0] count_sum;
  logic [7:0] count_carry;
  logic [7:0] beyond_sum;
  logic [7:0] beyond_carry;
  logic [7:0] pad_sum;
  logic [7:0] pad_carry;
  logic [7:0] room_sum;
  logic [7:0] room_carry;
  logic too_many;
  logic end_ok;
  logic fields_bad;
  logic header_ok;
  logic normal;
  logic abort;
  logic pending0;

  always_comb begin
    beat_exact = 1'b0;
    for (int p = 1; p <= 32; p++)
      beat_exact = beat_exact | (d1_starts[p] && d1_size == 6'(p));
  end

  // slots j below the pass's field count; a first pass compares the start count with a threshold set up from registers
  always_comb
    for (int j = 0; j < SLOTS; j++)
      present[j] = pass_first ? $signed({1'b0, start_count}) > $signed(7'(j) - bias + 7'(d1_straddle))
                              : $signed(7'(j)) < $signed(pass_avail);

  assign avail = pass_first ? 7'(start_count) + bias - 7'(d1_straddle) : pass_avail;
  assign fields_expected = d1_first ? d1_fields_total : fields_left;
  assign fields_large = fields_expected[17:6] != '0;

  // the pass decision takes only the sign of each comparison, so the counts are added in carry-save form
  assign count_sum = 8'(d1_three_pairs);
  assign count_carry = 8'(d1_last_pair);
  assign {beyond_carry, beyond_sum} = carry_save(count_sum, count_carry, beyond_base);
  assign beyond = pass_first ? !negative(beyond_sum, beyond_carry, !d1_straddle) : $signed(pass_avail) > $signed(7'(SLOTS));

  // the count includes the 1-byte fields that pad a last beat, so the pad is taken off before the field checks
  assign {pad_carry, pad_sum} = carry_save(count_sum, count_carry, ~8'(d1_pad));
  assign {room_carry, room_sum} = carry_save(pad_sum, pad_carry, ~8'(fields_expected[5:0]));
  assign too_many = !fields_large && !negative(room_sum, room_carry, 1'b1);
  assign end_ok = beat_exact && !fields_large && sum_is(room_sum, room_carry, 8'hFE);
  assign fields_bad = too_many || (d1_last && !end_ok);
  assign header_ok = d1_type_ok && !d1_count_bad;

  assign fresh = d1_first && pass_first;
  assign saved = !d1_first && pass_first && phase;
  assign left = fresh ? {1'b0, d1_range_count} + 17'd1 : ranges_left;
  assign many = fresh ? d1_range_count >= 16'(RANGES) : ranges_left > 17'(RANGES);
  assign more = beyond && many;
  assign pending0 = fresh || range0_pending;

  // a first beat met while a frame is open aborts that frame, then is passed again as a new frame
  assign normal = (d1_first ? !open && header_ok : open && !discard) && !fields_bad;
  assign abort = d1_first ? open : open && !discard && fields_bad;
  assign d2_malformed = d1_first ? open || !header_ok || fields_bad : !discard && (!open || fields_bad);
  assign d2_consume = !(d1_first && open) && !(normal && more);
  assign d2_repeat = !d2_consume && !normal;

  // field values of the pass
  logic [4*RANGES-1:0] slot_codes;
  logic [2*RANGES-1:0] slot_saturates;
  logic [32*RANGES-1:0] slot_tails;
  logic [1:0] straddle_code;
  logic straddle_saturates;

  decoder_fields fields (
    .data(d1_data),
    .starts(d1_starts),
    .lead_counts(d1_lead_counts),
    .first_pair(d1_first_pair),
    .first_half(d1_first_half),
    .three_pairs(d1_three_pairs),
    .last_pair(d1_last_pair),
    .targets,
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

  // gap left dangling by the previous beat, taken from the D2 registers it was written to
  logic [RANGES-1:0] d2_dangling;
  logic [15:0] d2_gap [RANGES];
  logic [15:0] saved_value;

  always_comb begin
    saved_value = saved_gap;
    if (d2_dangling != '0) begin
      saved_value = '0;
      for (int i = 0; i < RANGES; i++)
        saved_value = saved_value | ({16{d2_dangling[i]}} & d2_gap[i]);
    end
  end

  logic [SLOTS-1:0] carried_hit;
  logic [15:0] value [SLOTS];
  logic [RANGES-1:0] in_range;
  logic [RANGES-1:0] real_range;
  logic [RANGES-1:0] range_valid;
  logic [RANGES-1:0] dangling;
  logic [16:0] ranges_next;
  logic [15:0] gap [RANGES];
  logic [15:0] length [RANGES];

  // The carried field has no start in this beat, so its slot has no code or saturation of its own and its
  // slot tail is part of carried_tail. It is decoded apart from the slots and selected after them.
  logic [15:0] carried_value;

  assign carried_value = field_value(carry_code, carried_saturates, carried_tail);

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      carried_hit[j] = d1_carried && origin == 7'(j);
      if (saved && j == 0)
        value[j] = saved_value;
      else if (carried_hit[j])
        value[j] = carried_value;
      else
        value[j] = field_value(slot_codes[2 * j +: 2], slot_saturates[j], slot_tails[16 * j +: 16]);
    end

    for (int i = 0; i < RANGES; i++) begin
      in_range[i] = left > 17'(i);
      real_range[i] = present[2 * i + 1] && in_range[i];
      dangling[i] = present[2 * i] && !present[2 * i + 1] && in_range[i];
      gap[i] = value[2 * i];
      length[i] = value[2 * i + 1];
      range_valid[i] = real_range[i];
    end

    // complete ranges form a prefix of the slots, so the count left is selected by where that prefix ends
    ranges_next = left;
    for (int i = 0; i < RANGES; i++)
      if (real_range[i] && (i == RANGES - 1 || !real_range[i + 1]))
        ranges_next = left - 17'(i + 1);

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
      d2_dangling <= '0;
    end else begin
      if (d1_first && open) begin
        open <= 1'b0;
      end else if (d1_first) begin
        discard <= (!header_ok || fields_bad) && !d1_last;
        if (normal && !more)
          open <= !d1_last;
      end else if (discard) begin
        if (d1_last)
          discard <= 1'b0;
      end else if (!open) begin
        discard <= !d1_last;
      end else if (fields_bad) begin
        open <= 1'b0;
        discard <= !d1_last;
      end else if (!more && d1_last) begin
        open <= 1'b0;
      end
      pass_first <= d2_consume || !normal;
      d2_dangling <= normal && !more ? dangling : '0;
    end
  end

  always_ff @(posedge d2_clk) begin
    pass_avail <= avail - 7'(SLOTS);
    saved_gap <= saved_value;
    if (normal) begin
      ranges_left <= ranges_next;
      range0_pending <= pending0 && !real_range[0];
      if (!more) begin
        fields_left <= fields_expected + 18'(d1_pad) - 18'(start_count);
        phase <= avail[0];
        carry_code <= straddle_code;
        carry_saturates <= straddle_saturates;
        carry_byte <= d1_data[255:248];
      end
    end
  end

  // pass setup for the next cycle: the next pass over this beat, or the first pass over the beat loaded into D1
  logic phase_next;
  logic [7*KEYS-1:0] targets_more;
  logic [7*KEYS-1:0] targets_first;
  logic [7*KEYS-1:0] targets_body [2];
  logic [7:0] beyond_body [2];

  assign phase_next = d1_valid && normal && !more ? avail[0] : phase;

  // beyond_base is the bias less SLOTS + 2, so the start count plus beyond_base plus !straddle is negative exactly
  // when the beat's fields end inside the pass
  always_comb
    for (int c = 0; c < 2; c++)
      beyond_body[c] = 8'(c - 2 - SLOTS) + 8'(head_carried) - 8'(head_pad);

  always_comb
    for (int v = 0; v < KEYS; v++) begin
      targets_more[7 * v +: 7] = targets[7 * v +: 7] + 7'(SLOTS);
      targets_first[7 * v +: 7] = 7'(v);
      for (int c = 0; c < 2; c++)
        targets_body[c][7 * v +: 7] = 7'(v) - 7'(3 + c) - 7'(head_carried);
    end

  always_ff @(posedge pass_clk) begin
    assert (!(d1_valid && d2_repeat && !d1_first) || !checks_enabled);
    if (d1_valid && !d2_consume && normal) begin
      origin <= origin - 7'(SLOTS);
      targets <= targets_more;
    end else if (d1_valid && d2_repeat) begin
      origin <= -7'sd3;
      bias <= -7'sd3 - 7'(d1_pad);
      beyond_base <= 8'(-5 - SLOTS) - 8'(d1_pad);
      targets <= targets_first;
    end else if (head_first) begin
      origin <= -7'sd3;
      bias <= -7'sd3 - 7'(head_pad);
      beyond_base <= 8'(-5 - SLOTS) - 8'(head_pad);
      targets <= targets_first;
    end else begin
      origin <= {6'd0, phase_next};
      bias <= 7'(phase_next) + 7'(head_carried) - 7'(head_pad);
      beyond_base <= beyond_body[phase_next];
      targets <= targets_body[phase_next];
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
