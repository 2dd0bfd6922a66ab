source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/$::level/setup.tcl

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -scene SS [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc top_register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in {mcs_unpack fakeregfile_128x64}} continue
        set sum [expr {$sum + [arrival [get_full_name $pin]]}]
        incr count
    }
    expr {$sum / $count}
}

# The middle of the view's shortest and longest tree at the pin's input slew, by linear steps between
# the table's points.
proc view_tree_delay {lib_file slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    if {![regexp {pin\("?clk_core"?\)\s*\{(.*?)\n    \}} $text -> pin_text]} {
        error "clock: no clk_core pin in $lib_file"
    }
    set template ""
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
        if {![regexp $pattern $pin_text -> template values]} {
            error "clock: $lib_file gives no $kind at clk_core"
        }
        set points [split [string map {" " ""} $values] ,]
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
        regexp $pattern $text -> index
        set slews [split [string map {" " ""} $index] ,]
        set delay [lindex $points end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            set high [lindex $slews $i]
            if {$slew <= $high} {
                set low [lindex $slews [expr {$i - 1}]]
                set share [expr {($slew - $low) / double($high - $low)}]
                set delay [expr {[lindex $points [expr {$i - 1}]] + $share * ([lindex $points $i] - [lindex $points [expr {$i - 1}]])}]
                break
            }
        }
        lappend delays $delay
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

load_top_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# clock tree
# The partitions are sinks whose views carry their own tree's delay, so the builder reaches their
# clock pins that much before the top's flops. The register files stay on the net and get leaves of
# their own off the register tree's branches.
set clock_tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook pre_clock_tree
clock_tree_synthesis {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
run_hook post_clock_tree
detailed_placement

# the spare flops are sinks of the tree now, and repair must leave them alone
spare_mark_flops clk_core

# trunk and register tree
# The builder can leave the top's registers early against the partitions' registers, which sit one
# view's tree behind their clock pins. Buffers then go in front of every branch that leaves the trunk
# to the partition clock pins for the top's registers, one at a time, until the two means meet within
# half a buffer's delay.
set block [ord::get_db_block]
set partition_pins {}
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mcs_unpack"} continue
    set pin [$inst findITerm clk_core]
    lappend partition_pins $pin
    while {$pin ne "NULL"} {
        set net [$pin getNet]
        if {$net in $trunk_nets} break
        lappend trunk_nets $net
        set pin NULL
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set pin [[$driver getInst] findITerm A]
            }
        }
    }
}
set branches {}
foreach net $trunk_nets {
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || $load in $partition_pins} continue
        set output [lindex [lmap term [[$load getInst] getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
        if {$output ne "" && [$output getNet] in $trunk_nets} continue
        lappend loads [get_full_name [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
    }
    if {[llength $loads]} {
        lappend branches $loads
    }
}

set partition_registers {}
foreach pin $partition_pins {
    set name [[$pin getInst] getName]/clk_core
    set slew [get_property [get_pins $name] slew_max_rise]
    lappend partition_registers [expr {[arrival $name] + [view_tree_delay $partition_lib(SS) $slew]}]
}
set partition_mean [expr {[tcl::mathop::+ {*}$partition_registers] / [llength $partition_registers]}]
set gap [expr {$partition_mean - [top_register_mean]}]
set step 0
while {$gap > $trunk_step / 2 && $step < 8} {
    foreach loads $branches {
        insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -buffer_name clkdelay_$step -net_name clkdelay_$step
    }
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {$partition_mean - [top_register_mean]}]
    incr step
}
puts [format "clock: %d buffers on %d branches, top registers %+.1f ps from the partitions' mean" \
    $step [llength $branches] [expr {-$gap}]]

# Port budgets follow the built tree, so the constraints are read again now that it stands.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_stage cts
source flow/mcs_top/clock_report.tcl
