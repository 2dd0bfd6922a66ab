# clocks
create_clock -name clk_core -period 833.3 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_transition 20 [all_clocks]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# mode
# scan_en and test_mode are low in func. The chains, the scan enable tree and the reset bypass are
# timed by the shift constraints.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set core_inputs [get_ports {tl_valid tl_data* fetch_ready fill_* prim_ready}]
set core_outputs [get_ports {tl_ready fetch_valid fetch_data* prim_valid prim_data*}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set resets [get_ports {rst_core_n rst_reg_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# tile list and fetch request
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 375 [get_ports {tl_valid tl_data* fetch_ready}]
set_output_delay {*}$core_clock -max 375 [get_ports {tl_ready fetch_valid fetch_data*}]

# fill return
set_input_delay {*}$core_clock -max 420 [get_ports fill_*]

# primitives
set_input_delay {*}$core_clock -max 470 [get_ports prim_ready]
set_output_delay {*}$core_clock -max 470 [get_ports {prim_valid prim_data*}]

# hold at the core ports
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register port
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -max 2500 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 2500 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# scan ports
# Idle in func, where scan_en is held low, so the outside takes only 100 ps and the rest of the period
# is left to the wire between the west edge and the far partitions. Chain 20 runs on clk_reg, the rest
# on clk_core.
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_clock -max 100 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 100 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$reg_clock -max 100 [get_ports {scan_in[20]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$reg_clock -max 100 [get_ports {scan_out[20]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[20]}]

# asynchronous resets
# Each reset is asserted at any time and released through a two-flop synchronizer in each domain that
# it reaches, so it has no input delay, and only the wire to those flops is bounded, without a hold
# check. Its other paths run through the test-mode bypass, which is off in func.
set reset_synchronizers [get_cells {u_rst_*?meta_q* u_rst_*?sync_q*}]
set_max_delay 833 -ignore_clock_latency -from $resets -to $reset_synchronizers
set_false_path -hold -from $resets -to $reset_synchronizers

# register request to core
# xreq is sampled by the core's two-flop synchronizer. Address, data and the write flag are held from
# a clk_reg edge before xreq rises until xack is back, so they need only reach the core within one core
# period, less than the synchronizer's two edges.
set request_flops [get_cells {u_reg_if?xreq* u_reg_if?xwrite* u_reg_if?xaddr* u_reg_if?xwdata*}]
set_max_delay 833 -ignore_clock_latency -from $request_flops -to [get_clocks clk_core]
set_false_path -hold -from $request_flops -to [get_clocks clk_core]

# core acknowledge and read data to register port
# xack is sampled by the register side's two-flop synchronizer. Read data is loaded a core edge before
# xack rises and held until xreq falls, so one core period bounds it as well.
set acknowledge_flops [get_cells {u_regs?xack* u_regs?xrdata*}]
set_max_delay 833 -ignore_clock_latency -from $acknowledge_flops -to [get_clocks clk_reg]
set_false_path -hold -from $acknowledge_flops -to [get_clocks clk_reg]
