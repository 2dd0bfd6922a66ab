#!/usr/bin/env tclsh
# usage: tclsh budget_lib.tcl RTL SDC CORNER OUT.lib
# The view stands in for a hardened partition until its own views exist. The period, the top's side
# of every port path and the hold credit are read from the partition's own constraints (SDC, in ps),
# and the partition gets the rest of the period at the slow corner. The typical view takes three
# quarters of the partition's share. At the fast corner an input asks only the hold credit, the
# cross-level skew, and an output changes no sooner than that.

lassign $argv rtl sdc corner out

set constraints [read [open $sdc]]
if {![regexp {create_clock -name clk_core -period ([\d.]+)} $constraints -> period_ps]} {
    error "no clk_core period in $sdc"
}
if {![regexp {set_input_delay \S+ -max ([\d.]+) \$data_inputs} $constraints -> top_share_ps]} {
    error "no -max input delay of the data inputs in $sdc"
}
if {![regexp {set_input_delay \S+ -min ([\d.]+) \$data_inputs} $constraints -> skew_ps]} {
    error "no -min input delay of the data inputs in $sdc"
}
set period [format %.6g [expr {$period_ps / 1000.0}]]
set top_share [format %.6g [expr {$top_share_ps / 1000.0}]]
set skew [format %.3f [expr {$skew_ps / 1000.0}]]
set width 140.0
set height 140.0

switch $corner {
    SS {
        set setup [format %.6g [expr {$period - $top_share}]]
        set hold 0.0
        set clock_to_output $setup
        set volts 0.63
        set temperature 100
    }
    TT {
        set setup [format %.6g [expr {0.75 * ($period - $top_share)}]]
        set hold 0.0
        set clock_to_output $setup
        set volts 0.70
        set temperature 25
    }
    FF {
        set setup 0.0
        set hold $skew
        set clock_to_output $skew
        set volts 0.77
        set temperature 0
    }
    default { error "corner must be SS, TT or FF, not $corner" }
}

set text [read [open $rtl]]
if {![regexp {module\s+(\w+)\s*\((.*?)\);} $text -> cell header]} {
    error "no module header in $rtl"
}

set ports {}
foreach line [split $header \n] {
    if {[regexp {^\s*(input|output)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction msb lsb name]} {
        lappend ports [list $name $direction $msb $lsb]
    }
}
if {![llength $ports]} { error "no ports found in $rtl" }

set fh [open $out w]
puts $fh "library (${cell}_budget_$corner) {"
puts $fh "  nom_process : 1;"
puts $fh "  nom_temperature : $temperature;"
puts $fh "  nom_voltage : $volts;"
puts $fh "  voltage_map (VDD, $volts);"
puts $fh "  voltage_map (VSS, 0);"
puts $fh "  operating_conditions (budget_$corner) \{ process : 1; temperature : $temperature; voltage : $volts; \}"
puts $fh "  default_operating_conditions : budget_$corner;"
puts $fh {  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : "1kohm";
  default_max_transition : 0.320;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  slew_lower_threshold_pct_rise : 10.0;
  slew_upper_threshold_pct_rise : 90.0;
  slew_lower_threshold_pct_fall : 10.0;
  slew_upper_threshold_pct_fall : 90.0;
  input_threshold_pct_rise : 50.0;
  input_threshold_pct_fall : 50.0;
  output_threshold_pct_rise : 50.0;
  output_threshold_pct_fall : 50.0;
  lu_table_template (budget_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.010, 0.300");
    index_2 ("0.001, 0.100");
  }
  lu_table_template (budget_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.010, 0.300");
    index_2 ("0.010, 0.300");
  }}

foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb ne "" && ![info exists declared($msb,$lsb)]} {
        set declared($msb,$lsb) 1
        puts $fh "  type (bus_${msb}_${lsb}) \{"
        puts $fh "    base_type : array; data_type : bit; bit_width : [expr {$msb - $lsb + 1}];"
        puts $fh "    bit_from : $msb; bit_to : $lsb; downto : true;"
        puts $fh "  \}"
    }
}

proc table {value} {
    return "values (\"$value, $value\", \"$value, $value\");"
}

puts $fh "  cell ($cell) \{"
puts $fh "    area : [expr {$width * $height}];"
puts $fh "    interface_timing : true;"
puts $fh "    dont_use : true;"
puts $fh "    dont_touch : true;"
foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb ne ""} {
        puts $fh "    bus ($name) \{"
        puts $fh "      bus_type : bus_${msb}_${lsb};"
    } else {
        puts $fh "    pin ($name) \{"
    }
    puts $fh "      direction : $direction;"
    if {$name eq "clk_core"} {
        puts $fh "      clock : true;"
        puts $fh "      capacitance : 0.002;"
    } elseif {$direction eq "input"} {
        puts $fh "      capacitance : 0.001;"
        foreach {kind value} [list setup_rising $setup hold_rising $hold] {
            puts $fh "      timing () \{"
            puts $fh "        related_pin : \"clk_core\";"
            puts $fh "        timing_type : $kind;"
            puts $fh "        rise_constraint (budget_check) \{ [table $value] \}"
            puts $fh "        fall_constraint (budget_check) \{ [table $value] \}"
            puts $fh "      \}"
        }
    } else {
        puts $fh "      max_capacitance : 0.100;"
        puts $fh "      timing () \{"
        puts $fh "        related_pin : \"clk_core\";"
        puts $fh "        timing_type : rising_edge;"
        puts $fh "        timing_sense : non_unate;"
        puts $fh "        cell_rise (budget_delay) \{ [table $clock_to_output] \}"
        puts $fh "        cell_fall (budget_delay) \{ [table $clock_to_output] \}"
        puts $fh "        rise_transition (budget_delay) \{ [table 0.030] \}"
        puts $fh "        fall_transition (budget_delay) \{ [table 0.030] \}"
        puts $fh "      \}"
    }
    puts $fh "    \}"
}
puts $fh "  \}"
puts $fh "\}"
close $fh
