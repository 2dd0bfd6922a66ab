name,figure,value
mcs_top,bench_hit_latency_cycles,14
mcs_top,bench_prim_rate_pct,100
mcs_top,cell_area_um2,5526.07
mcs_top,core_area_um2,31593.2
mcs_top,die_area_um2,112392
mcs_top,excepted_endpoints,520
mcs_top,exceptions,18
mcs_top,hold_slack_ns,0.01053
mcs_top,max_delays_ns,0.9
mcs_top,period_ns,0.9375
mcs_top,power_mw,248.01
mcs_top,setup_slack_ns,0.053961
mcs_top,synth_cells,23483
mcs_top,timed_endpoints,27002
mcs_top,wire_length_um,594924
mcs_unpack,bench_hit_latency_cycles,14
mcs_unpack,bench_prim_rate_pct,100
mcs_unpack,cell_area_um2,2772.45
mcs_unpack,core_area_um2,16351.2
mcs_unpack,die_area_um2,16908.3
mcs_unpack,excepted_endpoints,0
mcs_unpack,exceptions,1
mcs_unpack,hold_slack_ns,0.00803
mcs_unpack,period_ns,0.9375
mcs_unpack,power_mw,54.2691
mcs_unpack,setup_slack_ns,0.04305
mcs_unpack,synth_cells,14251
mcs_unpack,timed_endpoints,21318
mcs_unpack,wire_length_um,183243
