# pin order
set order(south) {}
set order(west) {}
set pin_file [open $pin_order]
foreach line [split [read $pin_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge port
    if {![info exists order($edge)]} {
        error "pin order: unknown edge $edge"
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend order($edge) "$bus\[$bit\]"
        }
    } else {
        lappend order($edge) $port
    }
}
close $pin_file

set placed [concat $order(south) $order(west)]
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {$name ni $placed} {
        error "pin order: port $name has no place"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "pin order: a port is listed twice"
}

# south edge
# One pitch of 11 M5 tracks, with clk_core on the track nearest the middle of the die.
set track 0.048
set south_pitch [expr {11 * $track}]
set clock_index [lsearch -exact $order(south) clk_core]
set middle_track [expr {round(($die_width / 2 - 0.012) / $track) * $track + 0.012}]
set index 0
foreach name $order(south) {
    set x [expr {$middle_track + ($index - $clock_index) * $south_pitch}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    incr index
}

# west edge
# Register port first from the south, then scan, on every seventh M4 track.
set west_pitch [expr {7 * $track}]
set y [expr {round(3.0 / $track) * $track + 0.012}]
foreach name $order(west) {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
}
