set platform $::env(PLATFORM_DIR)
set design $::env(BLOCK)
# a speed grade builds the same module as a level of its own, with its own settings and constraints
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_layout_libraries {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::vts {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef $::platform/lef/$master.lef
    }
}

# standard cells ahead of the memories, whose files are in ns; the memories have one typical view, used
# at every corner
proc read_libraries {{corners {SS FF}}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
    foreach corner $corners {
        set files {}
        foreach vt $::vts {
            dict for {group date} $dates {
                lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
            }
            lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
        }
        foreach master $::macro_masters {
            lappend files $::platform/lib/NLDM/$master.lib
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# tool-specific steps live in hook files outside the flow
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} { set sdc $::sdc_func }
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc load_stage {stage {tree_built 0}} {
    read_libraries
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built $tree_built
    read_constraints
    set_wire_values
    set_dont_use $::dont_use
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

# cell counts and areas without taps and fill, and the share of hold buffers
proc cell_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set figures {cells 0 area 0.0 hold_cells 0 hold_area 0.0 slvt_cells 0 macros 0 spare_cells 0 spare_area 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr figures macros
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        # spare cells are counted apart, and every other figure is taken over the functional cells
        if {[string match spare_* [$inst getName]]} {
            dict incr figures spare_cells
            dict set figures spare_area [expr {[dict get $figures spare_area] + $area}]
            continue
        }
        dict incr figures cells
        dict set figures area [expr {[dict get $figures area] + $area}]
        if {[string match hold* [$inst getName]]} {
            dict incr figures hold_cells
            dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        }
        if {[string match *_SL $name]} { dict incr figures slvt_cells }
    }
    return $figures
}

proc report_stage {stage} {
    set file $::report_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 10 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area
    set cells [cell_figures]
    set line [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f cells %d area %.1f hold_cells %d hold_area_pct %.1f slvt_pct %.1f spare_cells %d spare_area %.1f" \
        $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
        [dict get $cells cells] [dict get $cells area] [dict get $cells hold_cells] \
        [expr {100 * [dict get $cells hold_area] / [dict get $cells area]}] \
        [expr {100.0 * [dict get $cells slvt_cells] / [dict get $cells cells]}] \
        [dict get $cells spare_cells] [dict get $cells spare_area]]
    puts $line
    set out [open $::report_dir/$stage.summary w]
    puts $out $line
    close $out
}
