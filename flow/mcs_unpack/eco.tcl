# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_eco.rpt -allow_congestion
estimate_parasitics -global_routing
