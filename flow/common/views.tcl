source flow/common/setup.tcl
source flow/$::level/setup.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set corner $::env(CORNER)
set view_dir $build_dir/final
file mkdir $view_dir

read_libraries $corner
read_db $build_dir/route.odb
set_wire_values

# the port driver is the top's cell and would be counted into every arc of the model, so the view is
# timed from the constraints without it
set source [open $sdc_func]
set filtered [open $view_dir/$design.views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match *set_driving_cell* $line]} { puts $filtered $line }
}
close $source
close $filtered
set clock_tree_built 1
read_constraints $view_dir/$design.views.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/$design.$corner.spef
read_spef $view_dir/$design.$corner.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_def $view_dir/$design.def
}
