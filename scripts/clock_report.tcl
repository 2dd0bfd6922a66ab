# Clock latency across both levels at the slow corner in func: for each partition copy the latency
# at its clock pin, at its port registers and at its memories' clock pins, the longest insertion to
# any register or memory clock pin, the skew across both levels, and hold at SS and FF on every path
# that crosses a partition's boundary. Latency is the middle of early and late arrival, with the 5%
# derates. The figures go to clock_report.figures, which scripts/clock_limits.tcl judges.
source scripts/flat_design.tcl
read_mode func

proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene SS $pin]
        if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} continue
        dict set found [get_full_name $pin] [list $early $late]
    }
    return $found
}

proc middle {found} {
    lmap times [dict values $found] { expr {([lindex $times 0] + [lindex $times 1]) / 2} }
}

proc memory_clock_pins {pattern} {
    set pins {}
    foreach master {fakeram_256x128 fakeregfile_128x64} {
        foreach cell [get_cells -quiet -filter "ref_name == $master" $pattern] {
            foreach name {clk rclk wclk} {
                lappend pins {*}[get_pins -quiet [get_full_name $cell]/$name]
            }
        }
    }
    return $pins
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set out [open $report_dir/clock_report.rpt w]
set figures [open $report_dir/clock_report.figures w]
proc say {line} {
    puts $line
    puts $::out $line
}

set memories {fakeram_256x128 fakeregfile_128x64}
set all_registers [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins]

# each partition copy
set columns {pin port_registers memories all_registers}
foreach partition $partitions {
    set pin [get_pins $partition/clk_core]
    set at_pin [middle [arrivals $pin]]

    # the clock and scan_en reach every flop, so they and the chains are left out
    set inputs [lmap pin [get_pins -filter "direction == input" $partition/*] {
        if {[string match $partition/scan_* [get_full_name $pin]] || [get_full_name $pin] eq "$partition/clk_core"} continue
        set pin
    }]
    set outputs [lmap pin [get_pins -filter "direction == output" $partition/*] {
        if {[string match $partition/scan_* [get_full_name $pin]]} continue
        set pin
    }]
    set port_cells [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to $outputs -startpoints_only -only_cells]]
    set port_clock_pins {}
    foreach cell $port_cells {
        if {[get_property $cell ref_name] in $memories} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} { lappend port_clock_pins $clock_pin }
    }
    set memory_pins [memory_clock_pins $partition/*]
    set inside_pins [lmap pin $all_registers { if {[string match $partition/* [get_full_name $pin]]} { set pin } else continue }]

    set port_times [middle [arrivals $port_clock_pins]]
    set memory_times [middle [arrivals $memory_pins]]
    set inside_times [middle [arrivals $inside_pins]]
    if {![llength $port_times] || ![llength $memory_times] || ![llength $inside_times]} {
        error "clock report: $partition has no port registers, memories or registers with a clock"
    }
    dict set latency $partition pin $at_pin
    dict set latency $partition port_registers [mean $port_times]
    dict set latency $partition memories [mean $memory_times]
    dict set latency $partition all_registers [mean $inside_times]
    puts $figures [format "copy %s pin %.1f port_registers %.1f memories %.1f all_registers %.1f" $partition \
        $at_pin [mean $port_times] [mean $memory_times] [mean $inside_times]]
    say [format "%-10s pin %6.1f  port registers %6.1f (%d, spread %.1f)  memories %6.1f (%d, spread %.1f)  registers %6.1f" \
        $partition $at_pin [mean $port_times] [llength $port_times] [spread $port_times] \
        [mean $memory_times] [llength $memory_times] [spread $memory_times] [mean $inside_times]]
}

foreach column $columns {
    set values [lmap partition $partitions { dict get $latency $partition $column }]
    say [format "%-15s copies within %5.1f ps" $column [spread $values]]
}

# both levels
set memory_pins [memory_clock_pins *]
foreach partition $partitions {
    lappend memory_pins {*}[memory_clock_pins $partition/*]
}
set everything [arrivals [concat $all_registers $memory_pins]]
set lates [lmap times [dict values $everything] { lindex $times 1 }]
set middles [middle $everything]
set top_times [middle [dict filter $everything script {pin times} { expr {![string match u_unpack* $pin]} }]]
set insertion [tcl::mathfunc::max {*}$lates]
set skew [spread $middles]
say [format "top registers %.1f ps (mean of %d), partition registers %.1f ps (mean)" \
    [mean $top_times] [llength $top_times] \
    [mean [lmap partition $partitions { dict get $latency $partition all_registers }]]]
say [format "longest insertion %.1f ps" $insertion]
say [format "skew across levels %.1f ps" $skew]
puts $figures [format "top_registers %.1f" [mean $top_times]]
puts $figures [format "insertion %.1f" $insertion]
puts $figures [format "skew %.1f" $skew]

# hold on every path that crosses a partition boundary, at both corners
set boundary {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin direction] in {input output} && [get_full_name $pin] ne "$partition/clk_core"} {
            lappend boundary $pin
        }
    }
}
foreach corner {SS FF} {
    with_output_to_variable text {
        report_checks -path_delay min -through $boundary -scenes $corner -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[\d.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> slack]} { lappend slacks $slack }
    }
    if {![llength $slacks]} {
        error "clock report: no path crosses a partition boundary at $corner"
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set misses [llength [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]]
    say [format "cross-level hold at %s: worst %.1f ps over %d endpoints, %d below zero" $corner $worst [llength $slacks] $misses]
    puts $figures [format "crossing_hold %s %.1f %d %d" $corner $worst [llength $slacks] $misses]
}
close $out
close $figures
puts "clock report: written to $report_dir"
