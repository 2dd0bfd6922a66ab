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
mcs_top_1200,bench_hit_latency_cycles,14
mcs_top_1200,bench_prim_rate_pct,100
mcs_top_1200,cell_area_um2,5270.8
mcs_top_1200,core_area_um2,31617
mcs_top_1200,die_area_um2,112476
mcs_top_1200,excepted_endpoints,520
mcs_top_1200,exceptions,18
mcs_top_1200,hold_slack_ns,0.010171
mcs_top_1200,max_delays_ns,0.833
mcs_top_1200,period_ns,0.8333
mcs_top_1200,power_mw,279.802
mcs_top_1200,setup_slack_ns,0.030082
mcs_top_1200,synth_cells,23494
mcs_top_1200,timed_endpoints,27002
mcs_top_1200,wire_length_um,594929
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
mcs_unpack_1200,bench_hit_latency_cycles,14
mcs_unpack_1200,bench_prim_rate_pct,100
mcs_unpack_1200,cell_area_um2,2827.63
mcs_unpack_1200,core_area_um2,16365.1
mcs_unpack_1200,die_area_um2,16922.4
mcs_unpack_1200,excepted_endpoints,0
mcs_unpack_1200,exceptions,1
mcs_unpack_1200,hold_slack_ns,0.003472
mcs_unpack_1200,period_ns,0.8333
mcs_unpack_1200,power_mw,61.0904
mcs_unpack_1200,setup_slack_ns,0.021828
mcs_unpack_1200,synth_cells,14457
mcs_unpack_1200,timed_endpoints,21318
mcs_unpack_1200,wire_length_um,182552
