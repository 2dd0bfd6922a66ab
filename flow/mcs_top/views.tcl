source flow/common/setup.tcl
source flow/$::level/setup.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set corner $::env(CORNER)
set final_dir $build_dir/final

read_libraries $corner
read_liberty $::env(PARTITION_LIB)
read_db $build_dir/eco.odb
set_wire_values

# the port driver is the crossbar's cell and would be counted into every arc of the model, so the view
# is timed from the constraints without it
set source [open $sdc_func]
set filtered [open $final_dir/$design.views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match *set_driving_cell* $line]} { puts $filtered $line }
}
close $source
close $filtered
set clock_tree_built 1
read_constraints $final_dir/$design.views.sdc

# the extraction rules hold a single model, so the final stage's parasitics serve every corner
read_spef $final_dir/$design.spef
report_checks -path_delay min_max -digits 1 > $report_dir/views_$corner.timing.rpt
write_timing_model -library_name ${design}_$corner $final_dir/${design}_$corner.lib
