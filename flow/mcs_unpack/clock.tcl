source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/$::level/setup.tcl
source flow/common/clock.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# clock tree
# the memory clock pins stay on the clock net: the tree builder gives each memory a leaf of its own
# off the register tree's branches, within 10 ps of the registers, where hanging them on the nearest
# register leaf after the tree put the staging memories 25 to 100 ps late (the registers around them
# sit behind clock gates)
set clock_tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook pre_clock_tree
clock_tree_synthesis {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
run_hook post_clock_tree
detailed_placement

# the spare flops are sinks of the tree now, and repair must leave them alone
spare_mark_flops clk_core

# port budgets follow the built tree, so the constraints are read again
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_skew > $report_dir/cts.clock.rpt
set gap [report_macro_clocks $macro_masters {clk rclk wclk} $report_dir/cts.macro_clock.rpt]
puts [format "clock: memories within %.1f ps of the registers' mean" $gap]
