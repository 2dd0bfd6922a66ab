source flow/common/setup.tcl
source flow/$::level/setup.tcl

load_stage cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.2

# global route
global_route -congestion_report_file $report_dir/route.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
source flow/$::env(BLOCK)/eco.tcl

# detailed route
# fill and decap go in first, since decap cells added after routing can break spacing to wires
filler_placement $fill_cells
global_connect
check_placement -verbose
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0]
detailed_route {*}$route_args -output_drc $report_dir/route.drc.rpt

# markers left by the router
# Extraction refuses a layout with shorts, so they are mended here rather than in a later stage.
set route_markers unchecked
run_hook post_detailed_route
if {$route_markers ne "unchecked" && $route_markers > 0} {
    error "route: $route_markers router markers left after mending"
}
save_stage route

# extraction drops the router's patches, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage route
set drc [open $report_dir/route.drc.rpt]
set violations [llength [regexp -all -inline {violation type:} [read $drc]]]
close $drc
set out [open $report_dir/route.summary a]
puts $out "route drc_violations $violations markers_after_mending $route_markers"
close $out
