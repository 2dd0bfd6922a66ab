# Setup and hold across both levels in one mode (MODE), at the slow and the fast corner, and hold on
# every path that crosses a partition's boundary. Fails on any negative slack.
source scripts/flat_design.tcl

set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "flat: MODE must be func or shift, not $mode"
}
read_mode $mode
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set report_file $report_dir/flat_timing.$mode.rpt
set out [open $report_file w]

# boundary pins
set boundary {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin direction] in {input output} && [get_full_name $pin] ne "$partition/clk_core"} {
            lappend boundary $pin
        }
    }
}

proc end_slacks {text} {
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[\d.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

set failed 0
foreach corner {SS FF} {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    set line [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $mode $corner \
        $setup [total_negative_slack -max -scene $corner] $hold [total_negative_slack -min -scene $corner]]

    with_output_to_variable text {
        report_checks -path_delay min -through $boundary -scenes $corner -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set crossing [end_slacks $text]
    if {![llength $crossing]} {
        error "flat: no path crosses a partition boundary at $corner"
    }
    set worst_crossing [tcl::mathfunc::min {*}$crossing]
    set crossing_misses [llength [lmap slack $crossing { if {$slack < 0} { set slack } else continue }]]
    append line [format " crossing_ends %d crossing_hold_wns %.1f crossing_hold_misses %d" \
        [llength $crossing] $worst_crossing $crossing_misses]

    # the command buses on their own: every path through a partition's cmd_valid or cmd_data pins is
    # also a crossing above, so a miss here fails the check there too; this reads the figure out
    set command_pins [concat {*}[lmap partition $partitions { get_pins -quiet "$partition/cmd_valid $partition/cmd_data*" }]]
    if {![llength $command_pins]} {
        error "flat: no command bus pins on the partitions"
    }
    foreach delay {min max} name {hold setup} {
        with_output_to_variable text {
            report_checks -path_delay $delay -through $command_pins -scenes $corner -format end \
                -group_path_count 1000000 -endpoint_path_count 1
        }
        set slacks [end_slacks $text]
        if {![llength $slacks]} {
            error "flat: no path through the command bus pins at $corner"
        }
        append line [format " command_%s_ends %d command_%s_wns %.1f" $name [llength $slacks] $name \
            [tcl::mathfunc::min {*}$slacks]]
    }
    puts $line
    puts $out $line

    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $report_file.$corner.setup
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $report_file.$corner.hold
    if {$setup < 0 || $hold < 0 || $worst_crossing < 0} {
        set failed 1
    }
}
close $out

if {$failed} {
    error "flat: $mode misses timing, see $report_file"
}
puts "flat: $mode met at SS and FF"
