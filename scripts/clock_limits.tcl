# usage: tclsh scripts/clock_limits.tcl FIGURES
# A missing figure fails like a missed one.

set copy_limit 20.0
set insertion_limit 595.0
set skew_limit 100.0
set columns {pin port_registers memories}

set file [lindex $argv 0]
if {$file eq "" || ![file readable $file]} {
    puts "clock limits: no figures file '$file'"
    exit 1
}
set channel [open $file]
set lines [split [read $channel] \n]
close $channel

set copies {}
set crossing {}
foreach line $lines {
    set words [string trim $line]
    if {$words eq ""} continue
    switch [lindex $words 0] {
        copy { dict set copies [lindex $words 1] [lrange $words 2 end] }
        crossing_hold { dict set crossing [lindex $words 1] [lrange $words 2 end] }
        default { set figure([lindex $words 0]) [lindex $words 1] }
    }
}

set failed {}
proc miss {text} {
    lappend ::failed $text
    puts "FAIL $text"
}

# partition copies
if {[dict size $copies] < 2} {
    miss "[dict size $copies] partition copies in the figures"
}
foreach column $columns {
    set values {}
    dict for {copy row} $copies {
        if {![dict exists $row $column]} {
            miss "$copy has no $column latency"
            continue
        }
        lappend values [dict get $row $column]
    }
    if {[llength $values] < 2} continue
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    # equal within the limit means strictly less, at the report's 0.1 ps: a copy that is a whole 20 ps
    # off misses
    if {round(10 * $spread) >= round(10 * $copy_limit)} {
        miss [format "%s latency differs by %.1f ps between copies (below %.0f)" $column $spread $copy_limit]
    } else {
        puts [format "pass %s latency within %.1f ps across %d copies" $column $spread [llength $values]]
    }
}

# both levels
foreach {name limit} [list insertion $insertion_limit skew $skew_limit] {
    if {![info exists figure($name)]} {
        miss "no $name figure"
    } elseif {$figure($name) > $limit} {
        miss [format "%s %.1f ps (at most %.0f)" $name $figure($name) $limit]
    } else {
        puts [format "pass %s %.1f ps (at most %.0f)" $name $figure($name) $limit]
    }
}

# hold across the boundary
foreach corner {SS FF} {
    if {![dict exists $crossing $corner]} {
        miss "no cross-level hold figure at $corner"
        continue
    }
    lassign [dict get $crossing $corner] worst endpoints misses
    if {$endpoints < 1 || $misses > 0 || $worst < 0} {
        miss [format "cross-level hold at %s: worst %.1f ps, %d of %d endpoints below zero" $corner $worst $misses $endpoints]
    } else {
        puts [format "pass cross-level hold at %s: worst %.1f ps over %d endpoints" $corner $worst $endpoints]
    }
}

if {[llength $failed]} {
    puts "clock limits: [llength $failed] missed"
    exit 1
}
puts "clock limits: met"
