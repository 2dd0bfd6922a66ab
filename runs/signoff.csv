name,figure,value
mcs_top,bench_hit_latency_cycles,14
mcs_top,bench_prim_rate_pct,100
mcs_top,cell_area_um2,4715.92
mcs_top,core_area_um2,30808
mcs_top,die_area_um2,107486
mcs_top,excepted_endpoints,520
mcs_top,exceptions,18
mcs_top,hold_slack_ns,0.010183
mcs_top,max_delays_ns,0.9
mcs_top,period_ns,0.9375
mcs_top,power_mw,244.024
mcs_top,setup_slack_ns,0.052418
mcs_top,synth_cells,20364
mcs_top,timed_endpoints,25674
mcs_top,wire_length_um,542017
mcs_unpack,bench_hit_latency_cycles,14
mcs_unpack,bench_prim_rate_pct,100
mcs_unpack,cell_area_um2,2238.9
mcs_unpack,core_area_um2,13541
mcs_unpack,die_area_um2,15966.8
mcs_unpack,excepted_endpoints,0
mcs_unpack,exceptions,1
mcs_unpack,hold_slack_ns,0.005959
mcs_unpack,period_ns,0.9375
mcs_unpack,power_mw,53.4325
mcs_unpack,setup_slack_ns,0.048443
mcs_unpack,synth_cells,10819
mcs_unpack,timed_endpoints,18478
mcs_unpack,wire_length_um,154012
