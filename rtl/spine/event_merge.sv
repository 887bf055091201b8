module event_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   ev_valid,
  input  logic [7:0]   ev_slot,
  input  logic [127:0] ev_data [8],
  output logic [1:0]   evt_valid,
  output logic [127:0] evt_data [2]
);

  logic [1:0]   pair_valid [4];
  logic [127:0] pair_data [4][2];
  logic [1:0]   chain_valid [5];
  logic [127:0] chain_data [5][2];

  // T13 per pair
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        logic lower;
        logic upper;
        lower = ev_valid[2*p] && ev_slot[2*p] == 1'(k);
        upper = ev_valid[2*p+1] && ev_slot[2*p+1] == 1'(k);
        if (rst) begin
          pair_valid[p][k] <= 1'b0;
        end else begin
          pair_valid[p][k] <= lower || upper;
        end
        pair_data[p][k] <= (ev_data[2*p] & {128{lower}}) | (ev_data[2*p+1] & {128{upper}});
      end
    end
  end

  // E14 chain from the south pair north
  always_comb begin
    chain_valid[0] = 2'b00;
    chain_data[0][0] = '0;
    chain_data[0][1] = '0;
    for (int p = 0; p < 4; p++) begin
      chain_valid[p+1] = chain_valid[p] | pair_valid[p];
      for (int k = 0; k < 2; k++) begin
        chain_data[p+1][k] = chain_data[p][k] | pair_data[p][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_valid <= 2'b00;
    end else begin
      evt_valid <= chain_valid[4];
    end
    evt_data[0] <= chain_data[4][0];
    evt_data[1] <= chain_data[4][1];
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

  // slots are allocated at grant, so no output ever has two drivers
  always @(posedge clk) begin
    if (!rst && checks_enabled) begin
      for (int k = 0; k < 2; k++) begin
        logic [7:0] drivers;
        logic [3:0] pairs;
        for (int b = 0; b < 8; b++) begin
          drivers[b] = ev_valid[b] && ev_slot[b] == 1'(k);
        end
        for (int p = 0; p < 4; p++) begin
          pairs[p] = pair_valid[p][k];
        end
        assert ((drivers & (drivers - 8'd1)) == 8'd0);
        assert ((pairs & (pairs - 4'd1)) == 4'd0);
      end
    end
  end

endmodule
