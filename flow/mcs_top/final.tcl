source flow/common/setup.tcl
source flow/$::level/setup.tcl

set final_dir $build_dir/final
file mkdir $final_dir

load_top_stage eco 1
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef

# The router's patches are dropped by extraction, so it comes after the layout is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef
