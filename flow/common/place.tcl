source flow/common/setup.tcl
source flow/$::level/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chain order
global_placement -density $place_density

# scan chains
scan_stitch $scan_chains scan_in scan_out
scan_enable_tree scan_en $scan_enable_buffer 24
set_dont_touch [get_cells scan_en_buf_*]
buffer_ports -inputs -outputs
global_connect

# timing-driven placement
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# spare cells, after timing repair, so that neither the chains nor the placer before saw them
insert_spares clk_core
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage place
