source flow/common/setup.tcl
source flow/$::level/setup.tcl

# the top's routed paths into and out of the command registers, one corner a session
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
read_libraries $corner
read_liberty $partition_lib($corner)
read_db $build_dir/$stage.odb
set clock_tree_built 1
read_constraints
read_spef $build_dir/$stage.spef

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set valid_flops [get_cells {u_resid_core.u_dispatch.g_part*.u_cmd.cmd_valid*}]
set command_flops [get_cells {u_resid_core.u_dispatch.g_part*.u_cmd.command*}]
set head_flops [get_cells {u_resid_core.u_lookahead.out*}]
set page_flops [get_cells {u_resid_core.u_alloc.page_valid*}]
set copy_flops [get_cells {u_resid_core.u_dispatch.run_*_copy* u_resid_core.u_dispatch.held_q*}]
puts "cmd_valid flops [llength $valid_flops], command flops [llength $command_flops], head flops [llength $head_flops], $corner $delay"
if {![llength $valid_flops] || ![llength $command_flops] || ![llength $head_flops] || ![llength $page_flops]} {
    error "command paths: a group of flops is missing"
}

puts "== range checks into cmd_valid"
report_checks -path_delay $delay -from [concat $page_flops $copy_flops] -to $valid_flops -group_path_count 4 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -from [concat $page_flops $copy_flops] -to $valid_flops -digits 1

puts "== lookahead head into the command registers"
report_checks -path_delay $delay -from $head_flops -to [concat $command_flops $valid_flops] -group_path_count 4 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -from $head_flops -to [concat $command_flops $valid_flops] -digits 1

puts "== command buses at the partitions' pins"
report_checks -path_delay $delay -to [get_pins {u_unpack*/cmd_valid u_unpack*/cmd_data*}] -group_path_count 4 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -to [get_pins {u_unpack*/cmd_valid u_unpack*/cmd_data*}] -digits 1
