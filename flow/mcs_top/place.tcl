source flow/common/setup.tcl
source flow/mcs_top/setup.tcl
source flow/common/scan.tcl
source flow/mcs_top/scan.tcl

load_top_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chain order
global_placement -density $place_density -skip_io

# scan chains
set core_flops [scan_flops_of clk_core]
set reg_flops [scan_flops_of clk_reg]
if {![llength $core_flops] || ![llength $reg_flops]} {
    error "scan: a clock has no scan flops"
}
scan_stitch_chains $core_flops $scan_core_chains scan_in scan_out
scan_stitch_chains $reg_flops [list $scan_reg_chain] scan_in scan_out
scan_enable_tree scan_en $scan_enable_buffer 24
set_dont_touch [get_cells scan_en_buf_*]
buffer_ports -inputs -outputs
global_connect

# timing-driven placement
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage place
