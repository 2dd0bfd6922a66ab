# usage: tclsh scripts/check_pin_order.tcl PINS DEF EDGE:LAYER... [-placed OUT]
# -placed writes the order as placed, with each pin's position along its edge.

set placed_file ""
set layers {}
set positional {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-placed"} {
        set placed_file [lindex $argv [incr index]]
    } elseif {[regexp {^(\w+):(\w+)$} $word -> edge layer]} {
        dict set layers $edge $layer
    } else {
        lappend positional $word
    }
}
lassign $positional pin_file def_file
if {$pin_file eq "" || $def_file eq "" || ![file readable $pin_file] || ![file readable $def_file]} {
    puts "pin order: usage: check_pin_order.tcl PINS DEF EDGE:LAYER... \[-placed OUT\]"
    exit 1
}

# pin-order file, with the same reading as the floorplan's pin placement
set order {}
set channel [open $pin_file]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend order $edge "$bus\[$bit\]"
        }
    } else {
        dict lappend order $edge $port
    }
}
close $channel

# DEF pins
set channel [open $def_file]
set units 0
set die {}
set pins {}
set in_pins 0
set entry ""
while {[gets $channel line] >= 0} {
    if {!$in_pins} {
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
        regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1
        if {[info exists x1] && ![llength $die]} { set die [list $x0 $y0 $x1 $y1] }
        if {[regexp {^\s*PINS\s+\d+} $line]} { set in_pins 1 }
        continue
    }
    if {[regexp {^\s*END\s+PINS} $line]} break
    append entry " " $line
    if {![string match *\;* $line]} continue
    if {[regexp {^\s*-\s+(\S+)} $entry -> name]} {
        set name [string map {\\ ""} $name]
        set use SIGNAL
        regexp {\+\s+USE\s+(\w+)} $entry -> use
        if {$use ni {POWER GROUND}} {
            if {[regexp {\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer lx ly hx hy]
                && [regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> x y]} {
                dict lappend pins $name [list $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $hx}] [expr {$y + $hy}]]
            } else {
                dict lappend pins $name unplaced
            }
        }
    }
    set entry ""
}
close $channel
if {!$units || ![llength $die] || ![dict size $pins]} {
    puts "pin order: $def_file has no units, die area or signal pins"
    exit 1
}
lassign $die die_left die_bottom die_right die_top
set middle [expr {($die_left + $die_right) / 2.0}]

set failures 0
proc check {ok message} {
    if {!$ok} {
        incr ::failures
        puts "FAIL $message"
    }
    return $ok
}

# every port once, and nothing else
set listed [concat {*}[dict values $order]]
foreach name $listed {
    if {![dict exists $pins $name]} {
        check 0 "$name is listed but not in the layout"
    } elseif {[llength [dict get $pins $name]] != 1 || [dict get $pins $name] eq "unplaced"} {
        check 0 "$name has [llength [dict get $pins $name]] shapes or is unplaced"
    }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
    check 0 "a port is listed twice"
}
foreach name [dict keys $pins] {
    if {$name ni $listed} { check 0 "$name is placed but not listed" }
}

# each edge: side, layer and order
set out {}
dict for {edge names} $order {
    if {![dict exists $layers $edge]} {
        check 0 "no layer given for the $edge edge"
        continue
    }
    set layer [dict get $layers $edge]
    set previous ""
    set previous_name ""
    set index 0
    foreach name $names {
        if {![dict exists $pins $name] || [dict get $pins $name] eq "unplaced"} continue
        lassign [lindex [dict get $pins $name] 0] pin_layer left bottom right top
        switch $edge {
            south { set on_edge [expr {$bottom == $die_bottom}]; set position [expr {($left + $right) / 2.0}] }
            north { set on_edge [expr {$top == $die_top}]; set position [expr {($left + $right) / 2.0}] }
            west { set on_edge [expr {$left == $die_left}]; set position [expr {($bottom + $top) / 2.0}] }
            east { set on_edge [expr {$right == $die_right}]; set position [expr {($bottom + $top) / 2.0}] }
            default { check 0 "unknown edge $edge"; break }
        }
        check $on_edge "$name is not on the $edge edge"
        check [expr {$pin_layer eq $layer}] "$name is on $pin_layer, not $layer"
        if {$previous ne ""} {
            check [expr {$position > $previous}] [format "%s at %.3f um does not follow %s at %.3f um along the %s edge" \
                $name [expr {$position / double($units)}] $previous_name [expr {$previous / double($units)}] $edge]
        }
        lappend out [format "%-6s %4d %-20s %-3s %10.3f" $edge $index $name $pin_layer [expr {$position / double($units)}]]
        set previous $position
        set previous_name $name
        incr index
    }
}

# the clock at the middle of the south edge
if {[dict exists $order south] && "clk_core" in [dict get $order south] && [dict exists $pins clk_core]} {
    set nearest ""
    set distance ""
    foreach name [dict get $order south] {
        if {![dict exists $pins $name] || [dict get $pins $name] eq "unplaced"} continue
        lassign [lindex [dict get $pins $name] 0] layer left bottom right top
        set gap [expr {abs(($left + $right) / 2.0 - $middle)}]
        if {$distance eq "" || $gap < $distance} {
            set distance $gap
            set nearest $name
        }
    }
    check [expr {$nearest eq "clk_core"}] "the south pin nearest the middle is $nearest, not clk_core"
}

if {$placed_file ne ""} {
    set channel [open $placed_file w]
    puts $channel "# edge index port layer position_um"
    puts $channel [join $out \n]
    close $channel
}

set count [llength $listed]
if {$failures} {
    puts "pin order: $failures failures over $count ports"
    exit 1
}
puts "pin order: $count ports follow $pin_file"
