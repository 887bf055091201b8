name,figure,value
ack_bank,bench_decoder_updates_per_kcycle,1000
ack_bank,bench_latency_max_cycles,14
ack_bank,bench_latency_min_cycles,14
ack_bank,cell_area_um2,5181.22
ack_bank,core_area_um2,17992
ack_bank,die_area_um2,18291
ack_bank,excepted_endpoints,0
ack_bank,exceptions,4
ack_bank,hold_slack_ns,0.00796
ack_bank,period_ns,0.943
ack_bank,power_mw,36.9834
ack_bank,setup_slack_ns,0.004968
ack_bank,synth_cells,41477
ack_bank,timed_endpoints,15320
ack_bank,wire_length_um,354597
ack_tracker,bench_decoder_updates_per_kcycle,1000
ack_tracker,bench_latency_max_cycles,14
ack_tracker,bench_latency_min_cycles,14
ack_tracker,bench_latency_spread_cycles,0
ack_tracker,cell_area_um2,7627.16
ack_tracker,core_area_um2,172160
ack_tracker,die_area_um2,173828
ack_tracker,excepted_endpoints,44
ack_tracker,exceptions,9
ack_tracker,hold_slack_ns,-0.012816
ack_tracker,max_delays_ns,0.943
ack_tracker,period_ns,0.943
ack_tracker,power_mw,320.377
ack_tracker,setup_slack_ns,-0.055126
ack_tracker,synth_cells,42467
ack_tracker,timed_endpoints,36404
ack_tracker,wire_length_um,877404
