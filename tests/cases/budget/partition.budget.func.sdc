# port budgets of the stand-in partition in func, in the form that make partition-budget writes
create_clock -name clk_core -period 833.3 [get_ports clk_core]
set_input_delay -clock clk_core -max 500 [get_ports {cmd_data[0]}] ;# partition 333.3
set_input_delay -clock clk_core -min 20 [get_ports {cmd_data[0]}]
set_input_delay -clock clk_core -max 500 [get_ports {cmd_data[1]}] ;# partition 333.3
set_input_delay -clock clk_core -min 20 [get_ports {cmd_data[1]}]
set_input_delay -clock clk_core -max 500 [get_ports {cmd_valid}] ;# partition 333.3
set_input_delay -clock clk_core -min 20 [get_ports {cmd_valid}]
set_output_delay -clock clk_core -max 500 [get_ports {cmd_ready}] ;# partition 333.3
set_output_delay -clock clk_core -min -20 [get_ports {cmd_ready}]
set_output_delay -clock clk_core -max 500 [get_ports {po_data[0]}] ;# partition 333.3
set_output_delay -clock clk_core -min -20 [get_ports {po_data[0]}]
set_output_delay -clock clk_core -max 500 [get_ports {po_data[1]}] ;# partition 333.3
set_output_delay -clock clk_core -min -20 [get_ports {po_data[1]}]
