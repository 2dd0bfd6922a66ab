# usage: tclsh scripts/check_handoff.tcl HANDOFF [-doc GENERATED COMMITTED]... [-budget SDC LIB]...
# Each -doc pair holds a committed table to the one generated from the hand-off, and each -budget pair
# holds a slow-corner budget view to the partition's share of the period in the budget SDC.

set handoff [lindex $argv 0]
set documents {}
set budgets {}
for {set index 1} {$index < [llength $argv]} {incr index} {
    switch -- [lindex $argv $index] {
        -doc { lappend documents [lrange $argv $index+1 $index+2] }
        -budget { lappend budgets [lrange $argv $index+1 $index+2] }
        default {
            puts "hand-off: unknown argument [lindex $argv $index]"
            exit 1
        }
    }
    incr index 2
}
set manifest $handoff/manifest.txt
if {$handoff eq "" || ![file readable $manifest]} {
    puts "hand-off: no manifest in '$handoff'"
    exit 1
}

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

set views {}
set links {}
set required {}
set channel [open $manifest]
foreach line [split [read $channel] \n] {
    switch [lindex $line 0] {
        view { dict set views [lindex $line 2] [lindex $line 1] }
        link { dict lappend links [lindex $line 2] [list [lindex $line 1] [lindex $line 3]] }
        require { lappend required [lrange $line 1 2] }
    }
}
close $channel
if {![dict size $views]} {
    fail "the manifest lists no views"
}

# each view as listed
set actual {}
dict for {view hash} $views {
    set file $handoff/$view
    if {![file exists $file]} {
        fail "$view is missing"
        continue
    }
    if {[file size $file] == 0} {
        fail "$view is empty"
    }
    dict set actual $view [lindex [exec sha256sum $file] 0]
    if {[dict get $actual $view] ne $hash} {
        fail "$view has changed since the manifest was written"
    }
}
foreach file [exec find $handoff -type f ! -name manifest.txt] {
    set view [string range $file [string length $handoff/] end]
    if {![dict exists $views $view]} {
        fail "$view is not in the manifest"
    }
}

# each view against what the other steps read
foreach pair $required {
    lassign $pair kind view
    set found [lmap entry [expr {[dict exists $links $view] ? [dict get $links $view] : {}}] {
        if {[lindex $entry 0] eq $kind} { lindex $entry 1 } else continue
    }]
    if {![llength $found]} {
        fail "$view: the $kind record does not name its source"
    }
}
dict for {view entries} $links {
    if {![dict exists $actual $view]} continue
    foreach entry $entries {
        lassign $entry kind hash
        if {$hash ne [dict get $actual $view]} {
            fail "$view is not the file that the $kind record read"
        }
    }
}

# committed tables
foreach pair $documents {
    lassign $pair generated committed
    if {![file readable $generated] || ![file readable $committed]} {
        fail "cannot compare $committed with $generated"
        continue
    }
    set one [open $generated]
    set other [open $committed]
    if {[read $one] ne [read $other]} {
        fail "$committed differs from $generated"
    }
    close $one
    close $other
}

# budget views
# The budget SDC gives the partition's share of each port path in a comment on its -max line, in ps.
# The slow view's setup time of an input and clock-to-output of an output must equal that share.
foreach pair $budgets {
    lassign $pair sdc lib
    if {![file readable $sdc] || ![file readable $lib]} {
        fail "cannot compare $lib with $sdc"
        continue
    }
    set shares {}
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay .* -max \S+ \[get_ports \{(\w+)(?:\[\d+\])?\}\] ;# partition ([\d.]+)} $line -> kind port share]} {
            dict lappend shares $port $share
        }
    }
    close $channel
    set timings {}
    set pin ""
    set kind ""
    set channel [open $lib]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(?:bus|pin) \((\w+)\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {timing_type : (\w+);} $line -> kind]} {
        } elseif {$pin ne "" && [regexp {(rise_constraint|cell_rise) \(\w+\) \{ values \("([\d.]+),} $line -> table value]} {
            if {$kind in {setup_rising rising_edge}} {
                dict lappend timings $pin [expr {1000.0 * $value}]
            }
        }
    }
    close $channel
    if {![dict size $shares]} {
        fail "$sdc gives no partition share"
        continue
    }
    set compared 0
    dict for {port values} $shares {
        if {![dict exists $timings $port]} {
            fail "$lib has no setup or clock-to-output figure for $port"
            continue
        }
        set view [lindex [dict get $timings $port] 0]
        foreach share [lsort -unique $values] {
            if {abs($share - $view) > 0.05} {
                fail [format "%s: %s has %.1f ps for the partition, the budget SDC %s ps" $lib $port $view $share]
            }
        }
        incr compared
    }
    puts "hand-off: [file tail $lib] against [file tail $sdc], $compared ports"
}

if {$failures} {
    puts "hand-off: $failures failures"
    exit 1
}
puts "hand-off: [dict size $views] views, [llength $required] records, all match"
