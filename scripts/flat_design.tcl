# Both levels as one design: the top's and the partition's final netlists, each level's extracted
# parasitics (the partition's once for every copy, by -path), slow and fast corners.
# Inputs come from the environment, and a missing one stops the run.

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat: $name is not set"
    }
    set path $::env($name)
    if {![file exists $path] || [file size $path] == 0} {
        error "flat: $name names $path, which is missing or empty"
    }
    return $path
}

set platform $::env(PLATFORM_DIR)
set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
foreach corner {SS FF} {
    set top_spef($corner) [input_file TOP_SPEF_$corner]
    set partition_spef($corner) [input_file PARTITION_SPEF_$corner]
}
set sdc(func) [input_file TOP_SDC_FUNC]
set sdc(shift) [input_file TOP_SDC_SHIFT]

# libraries
define_corners SS FF
set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach corner {SS FF} {
    foreach vt {L R SL} {
        dict for {group date} $dates {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# netlists
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier mcs_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == mcs_unpack" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
    error "flat: [llength $partitions] partition copies, not 4"
}

# parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $top_spef($corner)
    foreach partition $partitions {
        read_spef -corner $corner -path $partition $partition_spef($corner)
    }
}

# Every net that drives a load must have its parasitics, so a SPEF of the wrong level or copy fails.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
if {$unannotated} {
    error "flat: $unannotated loaded nets have no parasitics"
}

# Reads one mode's constraints with the tree built. The partitions' memories have a typical view only
# and take the same 10% derate as the top's.
proc read_mode {mode} {
    set ::clock_tree_built 1
    read_sdc $::sdc($mode)
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}
