name,figure,value
mcs_top,bench_hit_latency_cycles,14
mcs_top,bench_prim_rate_pct,100
mcs_top,cell_area_um2,5148.53
mcs_top,core_area_um2,31593.2
mcs_top,die_area_um2,112392
mcs_top,excepted_endpoints,12272
mcs_top,exceptions,21
mcs_top,hold_slack_ns,0.011193
mcs_top,max_delays_ns,10.9
mcs_top,period_ns,0.9375
mcs_top,power_mw,248.224
mcs_top,setup_slack_ns,0.061719
mcs_top,synth_cells,23580
mcs_top,timed_endpoints,33134
mcs_top,wire_length_um,579836
mcs_top_1200,bench_hit_latency_cycles,14
mcs_top_1200,bench_prim_rate_pct,100
mcs_top_1200,cell_area_um2,5408.29
mcs_top_1200,core_area_um2,31617
mcs_top_1200,die_area_um2,112476
mcs_top_1200,excepted_endpoints,12272
mcs_top_1200,exceptions,21
mcs_top_1200,hold_slack_ns,0.009108
mcs_top_1200,max_delays_ns,10.833
mcs_top_1200,period_ns,0.8333
mcs_top_1200,power_mw,280.235
mcs_top_1200,setup_slack_ns,0.024846
mcs_top_1200,synth_cells,23985
mcs_top_1200,timed_endpoints,33134
mcs_top_1200,wire_length_um,593786
mcs_unpack,bench_hit_latency_cycles,14
mcs_unpack,bench_prim_rate_pct,100
mcs_unpack,cell_area_um2,2980.84
mcs_unpack,core_area_um2,16351.2
mcs_unpack,die_area_um2,16908.3
mcs_unpack,excepted_endpoints,0
mcs_unpack,exceptions,1
mcs_unpack,hold_slack_ns,0.008458
mcs_unpack,period_ns,0.9375
mcs_unpack,power_mw,54.3208
mcs_unpack,setup_slack_ns,0.043476
mcs_unpack,synth_cells,14633
mcs_unpack,timed_endpoints,22591
mcs_unpack,wire_length_um,186820
mcs_unpack_1200,bench_hit_latency_cycles,14
mcs_unpack_1200,bench_prim_rate_pct,100
mcs_unpack_1200,cell_area_um2,2990.68
mcs_unpack_1200,core_area_um2,16365.1
mcs_unpack_1200,die_area_um2,16922.4
mcs_unpack_1200,excepted_endpoints,0
mcs_unpack_1200,exceptions,1
mcs_unpack_1200,hold_slack_ns,0.006668
mcs_unpack_1200,period_ns,0.8333
mcs_unpack_1200,power_mw,61.0953
mcs_unpack_1200,setup_slack_ns,0.03717
mcs_unpack_1200,synth_cells,14816
mcs_unpack_1200,timed_endpoints,22591
mcs_unpack_1200,wire_length_um,194420
