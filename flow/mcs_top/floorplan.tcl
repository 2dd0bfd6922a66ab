source flow/common/setup.tcl
source flow/$::level/setup.tcl
source flow/common/scan.tcl

read_layout_libraries
read_lef $partition_lef
read_libraries
read_partition_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints
set_wire_values

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "floorplan: no instance of $master"
    }
    return [lsort -dictionary $found]
}

proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

# die from the partition row
# Four partitions and three channels make the width, with a margin at each end. The height is the
# logic strip, one channel above it, the partitions and a margin at the north edge. The core ends at
# the partitions' north edge, so no rows are left above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster mcs_unpack]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set row 0.27
set site 0.054
set die_width [expr {ceil((4 * $partition_width + 3 * $channel + 2 * $side_margin) / $site) * $site}]
set die_height [expr {ceil(($strip + $channel + $partition_height + $north_margin) / $row) * $row}]
set partition_y [expr {$core_margin + ceil(($strip + $channel) / $row) * $row}]
set core_top [expr {$partition_y + ceil($partition_height / $row) * $row}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" \
    $die_width $die_height $partition_width $partition_height]

# partitions
# All four in R0 in a row, south edges one channel above the strip. Their x stays on the grid that
# both the sites and the M5 tracks share, so every south-edge pin lands on a top track, and the step
# is rounded down on it so that no channel grows past its width.
set step [expr {floor(($partition_width + $channel) / 0.432) * 0.432}]
set x [on_grid [expr {($die_width - 3 * $step - $partition_width) / 2}] 0.432]
foreach name [instances_of mcs_unpack] {
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
    set x [expr {$x + $step}]
}

# register files
# The residency banks face each other across the lookup logic, a little west of the middle where the
# tile list enters. The lookahead queue stands east of the clock pin, pins towards the middle. The pins
# are M4 squares on the macro's edge beside its M4 supply bars. A pin centred on an M5 track gets its
# via on the pin, and the via's cover shorts to the bars, so the pin edge of each macro is kept 4 nm
# from the nearest M5 track outside it, where the via then lands.
set middle [expr {$die_width / 2}]
set regfile_y [on_grid [expr {$core_margin + 6.0}] 0.048]
set regfile_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set bank_gap 24.0
foreach name [instances_of fakeregfile_128x64] {
    switch -regexp -- $name {
        {^u_resid0\W} { set spot [list [expr {$middle - 100.0}] MY] }
        {^u_resid1\W} { set spot [list [expr {$middle - 100.0 + $regfile_width + $bank_gap}] R0] }
        {^u_laq\W} { set spot [list [expr {$middle + 20.0}] R0] }
        default { error "floorplan: register file $name has no place" }
    }
    lassign $spot x orientation
    if {$orientation eq "R0"} {
        set x [expr {[on_grid $x 0.048] + 0.016}]
    } else {
        set x [expr {[on_grid [expr {$x + $regfile_width}] 0.048] + 0.008 - $regfile_width}]
    }
    place_macro -macro_name $name -location [list $x $regfile_y] -orientation $orientation -exact
}

foreach name [concat [instances_of mcs_unpack] [instances_of fakeregfile_128x64]] {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] x y
    puts "floorplan: $name [$inst getOrient] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# rows and taps
# Row pieces under 14 um would get no tap. That is every row in the channels and beside the outer
# partitions, so those are cut and left to routing.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# power grid
source flow/mcs_top/pdn.tcl

# pins
suppress_message PPL 70
source flow/mcs_top/pins.tcl

# scan flops
# The swap makes new instances and drops the exceptions that named the old ones, so the constraints
# are read again.
scan_swap $scan_keep_out scan_en
global_connect
read_constraints

# revision ties
# Repair merges tie cells that stand close and sweeps unloaded ones, which would collapse the pairs.
source flow/mcs_top/revision.tcl
revision_mark

save_stage floorplan
report_stage floorplan
