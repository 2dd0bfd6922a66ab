# clk_core
create_clock -name clk_core -period 833.3 [get_ports clk_core]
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

# mode
# scan_en is low in func; the shift constraints time the chains and the enable tree
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set data_inputs [get_ports {rst_core_n fw_* cmd_valid cmd_data* free_* po_ready rel_ready scan_in*}]
set data_outputs [get_ports {cmd_ready po_valid po_last po_data* rel_valid rel_entry* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 $data_outputs

# port budget
# the top spends 500 ps of every port path and the partition 333.3 ps; for hold the top's side counts
# as 20 ps, the cross-level skew at FF, and the partition carries the rest, so outputs hold 20 ps past
# the mean clock arrival and inputs may change 20 ps after it
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 500 $data_outputs
set_output_delay {*}$outside -min -20 $data_outputs
