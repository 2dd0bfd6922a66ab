name,figure,value
mcs_unpack,bench_hit_latency_cycles,15
mcs_unpack,bench_prim_rate_pct,100
mcs_unpack,cell_area_um2,2140.24
mcs_unpack,core_area_um2,13482.2
mcs_unpack,die_area_um2,15830.7
mcs_unpack,excepted_endpoints,0
mcs_unpack,exceptions,1
mcs_unpack,hold_slack_ns,0.008057
mcs_unpack,period_ns,0.9375
mcs_unpack,power_mw,53.2963
mcs_unpack,setup_slack_ns,0.04651
mcs_unpack,synth_cells,10457
mcs_unpack,timed_endpoints,18038
mcs_unpack,wire_length_um,149226
