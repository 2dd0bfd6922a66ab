source flow/common/setup.tcl
source flow/$::level/setup.tcl

load_top_stage eco 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# partition loads
# A partition view carries no power, so every copy gets the whole power of the partition's own
# sign-off run, memories and logic, spread by the solver over its M6 supply pins. A missing run stops
# the analysis: without it the top's drop would leave out most of its current.
set partition_report $::env(PARTITION_REPORT)
if {![file exists $partition_report]} {
    error "power: no partition sign-off report at $partition_report"
}
set report_file [open $partition_report]
set report [read $report_file]
close $report_file
if {![regexp {"power_mw"\s*:\s*([-+.\deE]+)} $report -> partition_mw]} {
    error "power: $partition_report gives no power_mw"
}
if {$partition_mw <= 0} {
    error "power: partition power of $partition_mw mW is no load"
}
set partitions [get_cells -filter "ref_name == mcs_unpack" *]
foreach partition $partitions {
    set_pdnsim_inst_power -inst [get_full_name $partition] -power [expr {$partition_mw / 1000.0}]
}

# register file loads
set regfile_mw 2.0
foreach regfile [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
    set_pdnsim_inst_power -inst [get_full_name $regfile] -power [expr {$regfile_mw / 1000.0}]
}

# M8 and M9 have no resistance in the platform, which stops the solver.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# static drop
# Each rail is fed only at the bump points under its pads, as sign-off feeds it.
set worst_pct 0.0
set lines {}
foreach net {VDD VSS} {
    set nominal [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set voltages $report_dir/power.$net.csv
    analyze_power_grid -net $net -corner SS -vsrc $build_dir/bumps_$net.csv -voltage_file $voltages
    set worst 0.0
    set file [open $voltages]
    foreach line [lrange [split [read $file] \n] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 4} continue
        set drop [expr {abs([lindex $fields end] - $nominal)}]
        if {$drop > $worst} { set worst $drop }
    }
    close $file
    set pct [expr {100.0 * $worst / $supply_volts}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    lappend lines [format "%s worst drop %.2f mV (%.2f%%)" $net [expr {1000 * $worst}] $pct]
}

set lines [linsert $lines 0 [format "partition load %.2f mW each, %d copies" $partition_mw [llength $partitions]]]
puts [join $lines \n]
if {$worst_pct > $ir_limit_pct} {
    error [format "power: drop of %.2f%% is over the top's share of %.1f%%" $worst_pct $ir_limit_pct]
}
set summary [open $report_dir/power.summary w]
puts $summary [join $lines \n]
close $summary
