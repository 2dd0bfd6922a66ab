source flow/common/setup.tcl
source flow/$::level/setup.tcl
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# bump array
# Each rail has a bump every 50 um in x and y, and the two rails interleave as a checkerboard at
# 25 um. The array is centred on the core with every 16 um pad inside it.
set pad 16.0
set step 25.0
set columns [expr {int(floor(($core_x1 - $core_x0 - $pad) / $step)) + 1}]
set rows [expr {int(floor(($core_y1 - $core_y0 - $pad) / $step)) + 1}]
set x0 [expr {($core_x0 + $core_x1 - ($columns - 1) * $step) / 2}]
set y0 [expr {($core_y0 + $core_y1 - ($rows - 1) * $step) / 2}]

# straps under the pads
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [list [expr {([$wire xMin] + [$wire xMax]) / 2 / $dbu}] \
                [expr {([$wire xMax] - [$wire xMin]) / $dbu}]]
        }
    }
    if {![llength $straps($net)]} {
        error "$net has no M9 straps"
    }
    set points($net) {}
}

# feed points, three along every strap of the bump's net under its pad
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $step}]
        set y [expr {$y0 + $row * $step}]
        set found 0
        foreach strap $straps($net) {
            lassign $strap centre width
            if {abs($centre - $x) > ($pad - $width) / 2} continue
            foreach offset {-6.0 0.0 6.0} {
                lappend points($net) [list $centre [expr {$y + $offset}] $width]
            }
            incr found
        }
        if {!$found} {
            error [format "no %s strap under the bump at %.2f %.2f" $net $x $y]
        }
    }
}

# sign-off sources
set toml [open flow/$level/power_sources.toml w]
puts $toml "# written by flow/mcs_top/bumps.tcl from the floorplan (make top-bumps)"
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set entries [lmap point $points($net) { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $toml "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
}
close $toml

# flow sources
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set csv [open $build_dir/bumps_$net.csv w]
    foreach point $points($net) {
        puts $csv [format "%.3f,%.3f,%.1f,%.2f" {*}$point $volts]
    }
    close $csv
    puts "$net: [llength $points($net)] feed points"
}
puts "bump array $columns x $rows, pitch $step um per rail pair"
