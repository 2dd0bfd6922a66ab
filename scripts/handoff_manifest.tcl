# usage: tclsh scripts/handoff_manifest.tcl HANDOFF COPIES SOURCE_LINE RECORD...
# Writes HANDOFF/manifest.txt: a checksum line for every view, and for each view a line with the
# checksum that another step recorded when it read the view's source file. A RECORD is
# KIND:FILE:REQUIRED, where FILE is a list of checksums and paths (sha256sum's output or the
# "inputs" object of a sign-off report) and REQUIRED the views, comma-separated, that it must
# name. COPIES lists each view as its path in HANDOFF and the path it was copied from.
package require json

lassign $argv handoff copies_file source_line
set records [lrange $argv 3 end]

proc checksum {file} {
    lindex [exec sha256sum $file] 0
}

set copied {}
set channel [open $copies_file]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set copied [lindex $line 1] [lindex $line 0] }
}
close $channel

set lines {}
# the clock as the hand-off's functional constraints give it, so that each speed grade's manifest names
# its own
set func_sdc $handoff/mcs_top/mcs_top.func.sdc
if {![file readable $func_sdc]
    || ![regexp -line {^create_clock -name clk_core -period ([\d.]+) } [exec cat $func_sdc] -> period]} {
    puts "manifest: no clk_core period in $func_sdc"
    exit 1
}
set frequency [string trimright [string trimright [format %.4f [expr {1000.0 / $period}]] 0] .]
lappend lines "design mcs_top with four copies of mcs_unpack, clk_core at $frequency GHz, ASAP7"
lappend lines "source $source_line"
lappend lines ""

# views
set views [lsort [lmap file [exec find $handoff -type f ! -name manifest.txt] {
    string range $file [string length $handoff/] end
}]]
foreach view $views {
    lappend lines "view [checksum $handoff/$view] $view"
}

# what each step recorded of the files that became views
foreach record $records {
    lassign [split $record :] kind file required
    if {![file readable $file]} {
        puts "manifest: $kind record $file is missing"
        exit 1
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[string match *.json $file]} {
        set report [json::json2dict $text]
        set recorded [dict get $report inputs]
        lappend lines "verdict $kind [dict get $report verdict]"
    } else {
        set recorded {}
        foreach line [split $text \n] {
            if {[llength $line] == 2} { dict set recorded [lindex $line 1] [lindex $line 0] }
        }
    }
    foreach view [split $required ,] {
        lappend lines "require $kind $view"
    }
    dict for {path hash} $recorded {
        if {[dict exists $copied $path]} {
            lappend lines "link $kind [dict get $copied $path] $hash"
        }
    }
}

set channel [open $handoff/manifest.txt w]
puts $channel [join $lines \n]
close $channel
puts "manifest: [llength $views] views in $handoff"
