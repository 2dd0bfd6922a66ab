source flow/common/setup.tcl
source flow/$::level/setup.tcl

load_top_stage route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/route.spef
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        dict set masters [$inst getName] $master
    }
    return $masters
}

proc violation_counts {} {
    list setup_wns [format %.1f [worst_slack -max]] hold_wns [format %.1f [worst_slack -min]] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

set before_cells [cell_masters]
set before [violation_counts]
puts "eco before: $before"

# repair on extracted wires
# Fillers come out so that new and resized cells find room, and go back before the router's last pass.
remove_fillers
run_hook eco_timing
filler_placement $fill_cells
global_connect
check_placement -verbose

# router markers
run_hook eco_route
save_stage eco

# extraction drops the router's patches, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco.spef
}
set after [violation_counts]
puts "eco after: $after"

# changed cells
set after_cells [cell_masters]
set added {}
set resized {}
set removed {}
dict for {name master} $after_cells {
    if {![dict exists $before_cells $name]} {
        lappend added "$name $master"
    } elseif {[dict get $before_cells $name] ne $master} {
        lappend resized "$name [dict get $before_cells $name] $master"
    }
}
dict for {name master} $before_cells {
    if {![dict exists $after_cells $name]} { lappend removed "$name $master" }
}
set out [open $report_dir/eco.changes w]
puts $out "before $before"
puts $out "after $after"
puts $out "router_markers [expr {[info exists eco_markers] ? $eco_markers : "unchecked"}]"
foreach {kind list} [list added $added resized $resized removed $removed] {
    puts $out "$kind [llength $list]"
    foreach line $list { puts $out "  $line" }
}
close $out
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"
report_stage eco
