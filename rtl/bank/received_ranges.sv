module received_ranges import ack_pkg::*; (
  input  logic                 clk,
  input  logic                 clear_row,
  input  logic [15:0]          packet,
  input  logic                 report_capture,

  input  logic [WINDOW-1:0]    row_in,
  output logic [WINDOW-1:0]    row_out,

  output logic [RECEIVED_ENTRIES*REPORT_ENTRY_BITS-1:0] report_entries
);

  localparam int ENTRY_SLOT = WINDOW / RECEIVED_ENTRIES;

  logic [RECEIVED_ENTRIES-1:0] entry_valid;
  logic [15:0]                 entry_hi [RECEIVED_ENTRIES];
  logic [10:0]                 entry_len [RECEIVED_ENTRIES];
  logic [RECEIVED_ENTRIES-1:0] covered;
  logic [RECEIVED_ENTRIES-1:0] extends_hi;
  logic [RECEIVED_ENTRIES-1:0] extends_lo;
  logic [15:0]                 packet_before;

  assign packet_before = packet - 16'd1;

  // match the packet against every entry
  always_comb begin
    for (int i = 0; i < RECEIVED_ENTRIES; i++) begin
      logic [15:0] distance;
      logic        room;

      entry_len[i] = row_in[ENTRY_SLOT*i +: 11];
      entry_hi[i] = row_in[ENTRY_SLOT*i+11 +: 16];
      entry_valid[i] = row_in[ENTRY_SLOT*i+27];
      distance = entry_hi[i] - packet;
      room = entry_len[i] != 11'(RECEIVED_LEN_MAX);
      covered[i] = entry_valid[i] && distance <= {5'd0, entry_len[i]};
      extends_hi[i] = entry_valid[i] && room && entry_hi[i] == packet_before;
      extends_lo[i] = entry_valid[i] && room && distance == {5'd0, entry_len[i]} + 16'd1;
    end
  end

  // lowest entry of each kind
  logic [RECEIVED_ENTRIES-1:0] pick_hi;
  logic [RECEIVED_ENTRIES-1:0] pick_lo;

  assign pick_hi = extends_hi & ~(extends_hi - 1'b1);
  assign pick_lo = extends_lo & ~(extends_lo - 1'b1);

  // merged row
  always_comb begin
    row_out = '0;
    for (int i = 0; i < RECEIVED_ENTRIES; i++) begin
      logic [27:0] entry;
      logic [27:0] shifted;

      entry = {entry_valid[i], entry_hi[i], entry_len[i]};
      if (i == 0)
        shifted = {1'b1, packet, 11'd0};
      else
        shifted = {entry_valid[i-1], entry_hi[i-1], entry_len[i-1]};

      if (clear_row)
        entry = '0;
      else if (covered == '0) begin
        if (extends_hi != '0) begin
          if (pick_hi[i])
            entry = {1'b1, packet, entry_len[i] + 11'd1};
        end else if (extends_lo != '0) begin
          if (pick_lo[i])
            entry = {1'b1, entry_hi[i], entry_len[i] + 11'd1};
        end else begin
          entry = shifted;
        end
      end
      row_out[ENTRY_SLOT*i +: 28] = entry;
    end
  end

  // The report row is taken at the edge after the read's own write slot. A report writes
  // nothing and the next access comes no earlier than this edge, so the macro output still
  // holds the row and no stage register is spent on it.
  always_ff @(posedge clk) begin
    if (report_capture)
      for (int i = 0; i < RECEIVED_ENTRIES; i++)
        report_entries[REPORT_ENTRY_BITS*i +: REPORT_ENTRY_BITS] <= row_in[ENTRY_SLOT*i +: REPORT_ENTRY_BITS];
  end

endmodule
