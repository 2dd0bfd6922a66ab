source flow/common/setup.tcl
source flow/$::level/setup.tcl

load_top_stage cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.2

# global route
global_route -congestion_report_file $report_dir/route.congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# repair on routed wires
# Setup is repaired once more after hold, whose buffers land on some of the long port paths.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0

# rebuffering can hang loads straight on an input port again, and sign-off wants one buffer at every
# switching port, so such loads go back behind a buffer of their own
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $own_tree_ports} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[llength $loads] > 1} {
        set name port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
        insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $loads] -buffer_name ${name}_buf -net_name ${name}_net
    }
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# detailed route
# Fill goes in first, since decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0]
detailed_route {*}$route_args -output_drc $report_dir/route.drc.rpt -output_maze $report_dir/route.maze.log

# markers left by the router
# Extraction refuses a layout with shorts, so they are mended here rather than in a later stage.
set route_markers unchecked
run_hook post_detailed_route
if {$route_markers ne "unchecked" && $route_markers > 0} {
    error "route: $route_markers router markers left after mending"
}
check_placement -verbose
save_stage route

# The router's patches are dropped by extraction, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
report_stage route
