# The clock plan at the slow corner: the trunk to each partition's clock pin, each partition's own
# tree as its view gives it, the top's registers and the register files. Arrivals are the middle of
# early and late, as the port budgets count them.

set block [ord::get_db_block]
set lines {}

# partitions
set partition_pins {}
set partition_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mcs_unpack"} continue
    set pin [$inst getName]/clk_core
    set slew [get_property [get_pins $pin] slew_max_rise]
    set inside [view_tree_delay $partition_lib(SS) $slew]
    set at_pin [arrival $pin]
    lappend partition_pins $at_pin
    lappend partition_registers [expr {$at_pin + $inside}]
    lappend lines [format "%-12s pin %6.1f ps  own tree %6.1f ps  registers %6.1f ps" \
        [$inst getName] $at_pin $inside [expr {$at_pin + $inside}]]
}
set pin_spread [expr {[tcl::mathfunc::max {*}$partition_pins] - [tcl::mathfunc::min {*}$partition_pins]}]
set partition_mean [expr {[tcl::mathop::+ {*}$partition_registers] / [llength $partition_registers]}]

# top registers
set top_arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {mcs_unpack fakeregfile_128x64}} continue
    lappend top_arrivals [arrival [get_full_name $pin]]
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]

# register files
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin_name {rclk wclk} {
        set at_pin [arrival [$inst getName]/$pin_name]
        lappend lines [format "%-24s %-4s %6.1f ps (%+.1f against the top's registers)" \
            [$inst getName] $pin_name $at_pin [expr {$at_pin - $top_mean}]]
    }
}

lappend lines [format "partition clock pins within %.1f ps" $pin_spread]
lappend lines [format "top registers %.1f ps (mean of %d), partition registers %.1f ps (mean), gap %+.1f ps" \
    $top_mean [llength $top_arrivals] $partition_mean [expr {$top_mean - $partition_mean}]]
lappend lines [format "longest insertion %.1f ps" \
    [tcl::mathfunc::max {*}$top_arrivals {*}$partition_registers]]

set out [open $report_dir/cts.clock.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
