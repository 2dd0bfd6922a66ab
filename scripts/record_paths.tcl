source flow/common/setup.tcl
source flow/$::level/setup.tcl

# routed paths through the record of written lines and from the free pins, one corner a session
set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/route.odb
set clock_tree_built 1
read_constraints
read_spef $build_dir/route.spef

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set record [get_cells {u_record.written*}]
set free_flops [get_cells {u_record.free*}]
puts "record flops [llength $record], free pin flops [llength $free_flops], $corner $delay"

puts "== from the record"
report_checks -path_delay $delay -from $record -group_path_count 6 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -from $record -digits 1

puts "== into the record"
report_checks -path_delay $delay -to $record -group_path_count 3 -endpoint_path_count 1 -format end

puts "== free pins"
report_checks -path_delay $delay -from [get_ports free_*] -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -from $free_flops -group_path_count 3 -endpoint_path_count 1 -format end
