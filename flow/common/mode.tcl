source flow/common/setup.tcl
source flow/$::level/setup.tcl

# the routed layout in another mode, with its extracted wires
set mode $::env(MODE)
read_libraries
read_db $build_dir/route.odb
set clock_tree_built 1
read_constraints [set sdc_$mode]
set_wire_values
read_spef $build_dir/route.spef
report_stage route.$mode
