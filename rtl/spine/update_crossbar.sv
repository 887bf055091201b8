module update_crossbar
  import ack_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         src_valid,
  input  logic [UP_BITS-1:0] src_record [3],
  output logic [2:0]         src_grant,
  input  logic [7:0]         threshold,
  output logic [UP_BITS-1:0] x5_record [3],
  output logic [2:0]         x5_grant [8]
);

  localparam int NOTICE = 2;

  logic [2:0] src_bank [3];
  logic [2:0] src_last;
  logic [7:0] busy;
  logic [7:0] held;
  logic [1:0] holder [8];
  logic [1:0] last_winner [8];
  logic [1:0] reserved;
  logic [4:0] wait_count;

  logic       report;
  logic       forced;
  logic [1:0] free;
  logic       report_bank_open;
  logic       forced_win;
  logic       report_slot;
  logic [1:0] deny;
  logic [2:0] eligible;
  logic [2:0] grant [8];
  logic [1:0] winner [8];

  // source fields, all from source registers
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      src_bank[s] = src_record[s][UP_CONN +: 3];
      src_last[s] = src_record[s][UP_LAST];
    end
  end

  // report slots
  assign report = src_valid[NOTICE] && src_record[NOTICE][UP_KIND +: 3] == KIND_REPORT;
  assign forced = report && wait_count >= 5'(REPORT_WAIT_CYCLES);
  assign free = ~src_valid[1:0] & ~reserved;
  assign report_bank_open = !busy[src_bank[NOTICE]] && !held[src_bank[NOTICE]];
  assign forced_win = forced && report_bank_open;
  assign report_slot = forced ? free[1] : !free[0];

  // a forced report on output 0 takes the slot from decoder 0 in this cycle
  assign deny[0] = reserved[0] || (forced_win && !report_slot);
  assign deny[1] = reserved[1];

  // eligibility
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      eligible[k] = src_valid[k] && !deny[k] && !busy[src_bank[k]]
                    && (!held[src_bank[k]] || holder[src_bank[k]] == 2'(k));
    end
    if (report) begin
      eligible[NOTICE] = report_bank_open && (forced || free != 2'b00);
    end else begin
      eligible[NOTICE] = src_valid[NOTICE] && !busy[src_bank[NOTICE]] && !held[src_bank[NOTICE]];
    end
  end

  // round robin per bank, starting after the last winner; written per source to keep the grant path short
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [1:0] previous;
      logic       beaten;
      previous = last_winner[src_bank[s]];
      beaten = 1'b0;
      for (int t = 0; t < 3; t++) begin
        if (t != s) begin
          // t comes first when it is nearer after the previous winner
          logic [1:0] distance_t;
          logic [1:0] distance_s;
          distance_t = 2'((t + 5 - int'(previous)) % 3);
          distance_s = 2'((s + 5 - int'(previous)) % 3);
          if (eligible[t] && src_bank[t] == src_bank[s] && distance_t < distance_s) begin
            beaten = 1'b1;
          end
        end
      end
      if (s == NOTICE) begin
        src_grant[s] = forced_win || (eligible[s] && !beaten);
      end else begin
        src_grant[s] = eligible[s] && !beaten && !(forced_win && src_bank[NOTICE] == src_bank[s]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      winner[b] = last_winner[b];
      for (int s = 0; s < 3; s++) begin
        grant[b][s] = src_grant[s] && src_bank[s] == 3'(b);
        if (grant[b][s]) begin
          winner[b] = 2'(s);
        end
      end
    end
  end

  // bank state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      held <= '0;
      for (int b = 0; b < 8; b++) begin
        holder[b] <= 2'd0;
        last_winner[b] <= 2'd2;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        busy[b] <= grant[b] != 3'b000;
        if (grant[b] != 3'b000) begin
          last_winner[b] <= winner[b];
          holder[b] <= winner[b];
          held[b] <= !src_last[winner[b]];
        end
      end
    end
  end

  // report state
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 2'b00;
      wait_count <= 5'd0;
    end else begin
      reserved[0] <= report && src_grant[NOTICE] && !report_slot;
      reserved[1] <= report && src_grant[NOTICE] && report_slot;
      if (!report || src_grant[NOTICE]) begin
        wait_count <= 5'd0;
      end else if (!forced) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  // X5 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 8; b++) begin
        x5_grant[b] <= 3'b000;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        x5_grant[b] <= grant[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      x5_record[s] <= src_record[s];
      x5_record[s][UP_THRESHOLD +: 8] <= threshold;
    end
    x5_record[0][UP_SLOT] <= 1'b0;
    x5_record[1][UP_SLOT] <= 1'b1;
    x5_record[NOTICE][UP_SLOT] <= report && report_slot;
  end

  // Gate-level runs start every flop at random, and the reset's synchroniser gives random
  // values for two cycles, so the checks wait until reset has been seen in three cycles running.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_enabled;

  always @(posedge clk) begin
    if (reset_cycles != 2'd3)
      reset_cycles <= rst ? reset_cycles + 2'd1 : 2'd0;
  end

  assign checks_enabled = reset_cycles == 2'd3;

  // invariants
  always @(posedge clk) begin
    if (!rst && checks_enabled) begin
      for (int b = 0; b < 8; b++) begin
        assert ((grant[b] & (grant[b] - 3'd1)) == 3'b000);
        assert (!(busy[b] && grant[b] != 3'b000));
        assert (!(held[b] && grant[b] != 3'b000 && winner[b] != holder[b]));
      end
      assert (!(reserved[0] && src_grant[0]));
      assert (!(reserved[1] && src_grant[1]));
    end
  end

endmodule
