# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_transition 20 [get_clocks clk_core]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# drivers and loads
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set data_inputs [get_ports {rst_core_n fw_* cmd_valid cmd_data* free_* po_ready rel_ready}]
set data_outputs [get_ports {cmd_ready po_valid po_last po_data* rel_valid rel_entry*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 $scan_outputs
set_load 5 $data_outputs

# scan ports
# the tester's side keeps the same 60 percent share as in func; scan_en and its buffer tree are timed
# here, since func holds it at 0
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 6000 $scan_inputs
set_input_delay {*}$outside -min 20 $scan_inputs
set_output_delay {*}$outside -max 6000 $scan_outputs
set_output_delay {*}$outside -min -20 $scan_outputs

# functional ports
# they still reach and leave the registers in shift, where only hold matters
set_input_delay {*}$outside -max 6000 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 6000 $data_outputs
set_output_delay {*}$outside -min -20 $data_outputs
