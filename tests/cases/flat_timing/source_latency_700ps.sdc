# A clock source 700 ps late puts every register over the insertion limit, so the flat timing check must fail.
set_clock_latency -source 700 [get_clocks clk]
