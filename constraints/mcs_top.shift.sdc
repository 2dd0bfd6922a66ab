# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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
# test_mode is held high, so the resets bypass their synchronizers. scan_en is left free and timed
# from the tester below, so that its tree to the scan flops and the clock gates' test enables is
# checked here, and in flat timing on into the partitions.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core ports
# The tester takes 60 percent of the shift period at every port. Chain 20 and the register port run
# on clk_reg, scan_en on both clocks and everything else on clk_core.
set core_clock [at_mean_arrival clk_core]
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_chains $chain
}
set core_inputs [get_ports [concat {tl_valid tl_data* fetch_ready fill_* prim_ready} \
    [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_outputs [get_ports [concat {tl_ready fetch_valid fetch_data* prim_valid prim_data*} \
    [lmap chain $core_chains { format {scan_out[%d]} $chain }]]]
set_input_delay {*}$core_clock -max 6000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 6000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register port
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[20]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[20]}]
set_input_delay {*}$reg_clock -max 6000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 6000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# scan enable
# The tester must change scan_en within these delays of both clocks' edges, so each clock's flops and
# clock gates take it against their own clock.
set_input_delay {*}$core_clock -max 6000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$reg_clock -max 6000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_clock -min 0 -add_delay [get_ports scan_en]

# A path from the delay given against one clock to the other clock's flops would only time the offset
# between the two trees, which the tester does not see. Such paths are bounded by the shift period and
# have no hold check, since the delay against their own clock times them in full.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_reg]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks clk_core]

# asynchronous resets
# In shift the resets pass the synchronizers to every flop's reset and to the handshake outputs, so
# they count from the registers' mean clock arrival like the other ports. The synchronizers' first two
# flops are no scan flops and keep their asynchronous clear, so the wire to them is only bounded and
# has no hold check.
set resets [get_ports {rst_core_n rst_reg_n}]
set reset_synchronizers [get_cells {u_rst_*?meta_q* u_rst_*?sync_q*}]
set_input_delay {*}$core_clock -max 100 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg_clock -max 100 [get_ports rst_reg_n]
set_input_delay {*}$reg_clock -min 0 [get_ports rst_reg_n]
set_max_delay 900 -ignore_clock_latency -from $resets -to $reset_synchronizers
set_false_path -hold -from $resets -to $reset_synchronizers

# rst_reg_n also resets the core side of the register port, through a synchronizer of its own and in
# shift through its bypass, which crosses into clk_core. That crossing gets the same bound as the
# register port's own and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports rst_reg_n] -to [get_clocks clk_core]

# register request to core
# The two-flop synchronizers of func stay on the crossing in shift. Their first stages are no scan
# flops, so these paths are still live here.
set request_flops [get_cells {u_reg_if?xreq* u_reg_if?xwrite* u_reg_if?xaddr* u_reg_if?xwdata*}]
set_max_delay 900 -ignore_clock_latency -from $request_flops -to [get_clocks clk_core]
set_false_path -hold -from $request_flops -to [get_clocks clk_core]

# core acknowledge and read data to register port
set acknowledge_flops [get_cells {u_regs?xack* u_regs?xrdata*}]
set_max_delay 900 -ignore_clock_latency -from $acknowledge_flops -to [get_clocks clk_reg]
set_false_path -hold -from $acknowledge_flops -to [get_clocks clk_reg]
