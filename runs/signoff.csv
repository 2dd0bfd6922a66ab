name,figure,value
mcs_top,bench_hit_latency_cycles,14
mcs_top,bench_prim_rate_pct,100
mcs_top,cell_area_um2,5235.24
mcs_top,core_area_um2,31593.2
mcs_top,die_area_um2,112392
mcs_top,excepted_endpoints,520
mcs_top,exceptions,18
mcs_top,hold_slack_ns,0.008757
mcs_top,max_delays_ns,0.9
mcs_top,period_ns,0.9375
mcs_top,power_mw,248.316
mcs_top,setup_slack_ns,0.031824
mcs_top,synth_cells,23607
mcs_top,timed_endpoints,27002
mcs_top,wire_length_um,585561
mcs_unpack,bench_hit_latency_cycles,14
mcs_unpack,bench_prim_rate_pct,100
mcs_unpack,cell_area_um2,2836.28
mcs_unpack,core_area_um2,16351.2
mcs_unpack,die_area_um2,16908.3
mcs_unpack,excepted_endpoints,0
mcs_unpack,exceptions,1
mcs_unpack,hold_slack_ns,0.007154
mcs_unpack,period_ns,0.9375
mcs_unpack,power_mw,54.3051
mcs_unpack,setup_slack_ns,0.043054
mcs_unpack,synth_cells,14251
mcs_unpack,timed_endpoints,21318
mcs_unpack,wire_length_um,184136
