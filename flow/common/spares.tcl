# spare group
# The kit has no 2-input multiplexer, so an AND-OR of two pairs with one of the group's inverters on
# the select stands in for one. Every name starts with spare_, which the stitching procedures, the
# design statistics and the checks go by.
set spare_cells {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_R
    mux2    AO22x1_ASAP7_75t_R
    buf     BUFx4_ASAP7_75t_R
    flop_0  SDFHx1_ASAP7_75t_R
    flop_1  SDFHx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
# rows that a group's cells take, and the least distance between the centres of two groups
set spare_group_rows 4
set spare_group_spacing 10.0
# a gap between two keep-outs narrower than this is a channel, which no group may touch: the width of
# the top's channels between partitions, which have no rows
set spare_channel_width 12.0

proc is_spare {name} {
    string match spare_* $name
}

proc spare_group_name {index} {
    format spare_%02d $index
}

# keep-outs, in database units
proc spare_dbu {} {
    [ord::get_db_block] getDbUnitsPerMicron
}

proc spare_keepouts {} {
    set block [ord::get_db_block]
    set halo [expr {round($::macro_halo * [spare_dbu])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $boxes
}

proc spare_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# channels: gaps under the channel width between facing keep-outs, and at the top every row above
# spare_rows_top
proc spare_channels {} {
    set block [ord::get_db_block]
    set width [expr {round($::spare_channel_width * [spare_dbu])}]
    set keepouts [spare_keepouts]
    set channels {}
    foreach a $keepouts {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $keepouts {
            lassign $b bx0 by0 bx1 by1
            if {$bx0 >= $ax1 && $bx0 - $ax1 < $width && $ay0 < $by1 && $by0 < $ay1} {
                lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            }
            if {$by0 >= $ay1 && $by0 - $ay1 < $width && $ax0 < $bx1 && $bx0 < $ax1} {
                lappend channels [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            }
        }
    }
    if {[info exists ::spare_rows_top]} {
        set die [$block getDieArea]
        lappend channels [list [$die xMin] [expr {round($::spare_rows_top * [spare_dbu])}] [$die xMax] [$die yMax]]
    }
    return $channels
}

# the rows as boxes, and whether rows cover every row height of a box over its whole width
proc spare_row_boxes {} {
    set boxes {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_rows_cover {box rows} {
    lassign $box x0 y0 x1 y1
    set covered 0
    set height 0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set height [expr {$ry1 - $ry0}]
        if {$ry1 <= $y0 || $ry0 >= $y1} continue
        if {$rx0 <= $x0 && $rx1 >= $x1} { incr covered [expr {min($ry1, $y1) - max($ry0, $y0)}] }
    }
    expr {$covered >= $y1 - $y0}
}

# the footprint of a group: the narrowest row width on the site grid into which its cells, packed west
# to east in the order of spare_cells, fit in the group's rows
proc spare_footprint {} {
    set db [ord::get_db]
    set widths [list [[$db findMaster $::spare_tie_cell] getWidth]]
    foreach {suffix master} $::spare_cells {
        lappend widths [[$db findMaster $master] getWidth]
    }
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [$site getWidth]
    set per_row [expr {([tcl::mathop::+ {*}$widths] / $::spare_group_rows / $site_width) * $site_width}]
    while 1 {
        set rows 1
        set used 0
        foreach width $widths {
            if {$used + $width > $per_row} {
                incr rows
                set used 0
            }
            incr used $width
        }
        if {$rows <= $::spare_group_rows} break
        incr per_row $site_width
    }
    list $per_row [expr {$::spare_group_rows * [$site getHeight]}]
}

# the box that a group takes, its rows aligned to the core's rows
proc spare_box {x y footprint} {
    lassign $footprint w h
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set row_height [$site getHeight]
    set core [[ord::get_db_block] getCoreArea]
    set y0 [expr {[$core yMin] + (($y - $h / 2 - [$core yMin] + $row_height / 2) / $row_height) * $row_height}]
    list [expr {$x - $w / 2}] $y0 [expr {$x + $w - $w / 2}] [expr {$y0 + $h}]
}

# a box is free when rows cover it and it stays a row and two sites clear of every keep-out and
# channel, since detailed placement may move a cell that far
proc spare_box_free {box rows blocked} {
    if {![spare_rows_cover $box $rows]} { return 0 }
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    lassign $box x0 y0 x1 y1
    set dx [expr {2 * [$site getWidth]}]
    set dy [$site getHeight]
    set margin [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
    foreach other $blocked {
        if {[spare_overlap $margin $other]} { return 0 }
    }
    return 1
}

# the free spot nearest to a wished one, on a grid of two rows and ten sites, in rings of growing size,
# at least the group spacing away from spots already taken
proc spare_free_spot {x y footprint rows blocked taken} {
    set row [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step_x [expr {10 * [$row getWidth]}]
    set step_y [expr {2 * [$row getHeight]}]
    set spacing [expr {$::spare_group_spacing * [spare_dbu]}]
    for {set ring 0} {$ring < 200} {incr ring} {
        set best {}
        set best_distance inf
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} continue
                set cx [expr {$x + $i * $step_x}]
                set cy [expr {$y + $j * $step_y}]
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$distance >= $best_distance} continue
                set near 0
                foreach spot $taken {
                    if {hypot([lindex $spot 0] - $cx, [lindex $spot 1] - $cy) < $spacing} { set near 1; break }
                }
                if {$near} continue
                if {![spare_box_free [spare_box $cx $cy $footprint] $rows $blocked]} continue
                set best [list $cx $cy]
                set best_distance $distance
            }
        }
        if {[llength $best]} { return $best }
    }
    error "spares: no free spot near [expr {$x / double([spare_dbu])}] [expr {$y / double([spare_dbu])}]"
}

proc spare_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# centres of the placed standard cells whose names fit the patterns and none of the exceptions
proc spare_cell_points {patterns {except {}}} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set name [$inst getName]
        if {[is_spare $name]} continue
        if {![spare_matches $name $patterns] || [spare_matches $name $except]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc spare_median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

# count spots over the cells in proportion to their number: the cells are cut into columns of equal
# number from west to east, as many as the spread of the cells across and up asks for, and each column
# into slices of equal number from south to north; each slice gives the median of its cells
proc spare_spread {points count} {
    if {[llength $points] < $count} {
        error "spares: [llength $points] cells for $count groups"
    }
    set xs [lsort -integer [lmap p $points { lindex $p 0 }]]
    set ys [lsort -integer [lmap p $points { lindex $p 1 }]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set columns [expr {max(1, min($count, round(sqrt($count * double($width) / $height))))}]
    set points [lsort -integer -index 0 $points]
    set total [llength $points]
    set spots {}
    set first_group 0
    for {set column 0} {$column < $columns} {incr column} {
        set last_group [expr {($column + 1) * $count / $columns}]
        set groups [expr {$last_group - $first_group}]
        set part [lsort -integer -index 1 [lrange $points [expr {$first_group * $total / $count}] [expr {$last_group * $total / $count - 1}]]]
        for {set slice 0} {$slice < $groups} {incr slice} {
            set cells [lrange $part [expr {$slice * [llength $part] / $groups}] [expr {($slice + 1) * [llength $part] / $groups - 1}]]
            lappend spots [list [spare_median [lmap p $cells { lindex $p 0 }]] [spare_median [lmap p $cells { lindex $p 1 }]]]
        }
        set first_group $last_group
    }
    return $spots
}

# count spots along one end of the rows below spare_rows_top: the end is a sixteenth of the core's
# width, and the spots stand at equal steps across it and at the quarters of the rows' height
proc spare_end {side count} {
    set core [[ord::get_db_block] getCoreArea]
    set length [expr {([$core xMax] - [$core xMin]) / 16}]
    set top [expr {[info exists ::spare_rows_top] ? round($::spare_rows_top * [spare_dbu]) : [$core yMax]}]
    set spots {}
    for {set i 0} {$i < $count} {incr i} {
        set offset [expr {($i + 0.5) * $length / $count}]
        set x [expr {$side eq "west" ? [$core xMin] + $offset : [$core xMax] - $offset}]
        set y [expr {[$core yMin] + ($top - [$core yMin]) * (1 + $i % 3) / 4}]
        lappend spots [list [expr {round($x)}] [expr {round($y)}]]
    }
    return $spots
}

# the wished spots of a level, in the order of its plan; each entry of spare_plan is one of
#   near   COUNT PATTERNS ?EXCEPT?   spots over the named modules' cells
#   rest   COUNT PATTERNS            spots over every other cell
#   end    COUNT west|east           spots at one end of the rows
proc spare_wished {} {
    set wished {}
    foreach entry $::spare_plan {
        lassign $entry kind count what except
        switch -- $kind {
            near { set spots [spare_spread [spare_cell_points $what $except] $count] }
            rest { set spots [spare_spread [spare_cell_points * $what] $count] }
            end { set spots [spare_end $what $count] }
            default { error "spares: unknown plan entry $entry" }
        }
        foreach spot $spots { lappend wished [list $spot $kind $what] }
    }
    return $wished
}

# the net of the clock port, which the tree builder then takes from the port to every sink
proc spare_clock_net {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "spares: no net on clock port $port" }
    $term getNet
}

# cells of one group in its rows from the south-west corner of its box, each on a site and in the
# orientation of its row, locked there: detailed placement moved unlocked spare flops three rows, into
# the channel, and legalizes the other cells around locked ones
proc spare_group_create {index spot footprint clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set group [spare_group_name $index]
    set tie_net [odb::dbNet_create $block ${group}_lo]
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] ${group}_tie]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    set flops {}
    foreach {suffix master} $::spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$suffix]
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                $pin connect $clock_net
            } else {
                $pin connect $tie_net
            }
        }
        lappend cells $inst
        if {[string match flop_* $suffix]} { lappend flops $inst }
    }
    # placement in rows
    lassign [spare_box {*}$spot $footprint] x0 y0 x1 y1
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core [$block getCoreArea]
    set base_y $y0
    set row_index 0
    set x $x0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x1 && $row_index < $::spare_group_rows - 1} {
            incr row_index
            set x $x0
        }
        set y [expr {$base_y + $row_index * $row_height}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set orient R0
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $y} { set orient [$row getOrient]; break }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr x $width
    }
    return [list $cells $flops $tie_net]
}

# all groups of a level; gates, ties and tie nets are marked don't-touch at once, flops only after the
# clock tree has taken them as sinks (spare_mark_flops)
proc insert_spares {clock_port {taken {}}} {
    set block [ord::get_db_block]
    set footprint [spare_footprint]
    set rows [spare_row_boxes]
    set blocked [concat [spare_keepouts] [spare_channels]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clock_net [spare_clock_net $clock_port]
    set index 0
    set marked_cells {}
    set marked_nets {}
    set report [open $::report_dir/spares.rpt w]
    foreach wish [spare_wished] {
        lassign $wish spot kind what
        set free [spare_free_spot {*}$spot $footprint $rows $blocked $taken]
        lappend taken $free
        lassign [spare_group_create $index $free $footprint $clock_net] cells flops tie_net
        foreach inst $cells {
            if {$inst ni $flops} { lappend marked_cells [$inst getName] }
        }
        lappend marked_nets [$tie_net getName]
        set dbu [spare_dbu]
        puts $report [format "%s %-4s %-40s wished %.2f %.2f placed %.2f %.2f moved %.2f" \
            [spare_group_name $index] $kind [string range [join $what ,] 0 39] \
            [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}] \
            [expr {[lindex $free 0] / double($dbu)}] [expr {[lindex $free 1] / double($dbu)}] \
            [expr {hypot([lindex $free 0] - [lindex $spot 0], [lindex $free 1] - [lindex $spot 1]) / double($dbu)}]]
        incr index
    }
    close $report
    if {$index != $::spare_groups} {
        error "spares: $index groups made, $::spare_groups planned"
    }
    global_connect
    set_dont_touch [get_cells $marked_cells]
    set_dont_touch [get_nets $marked_nets]
    puts "spares: $index groups, [llength $marked_cells] gates and ties marked don't-touch"
}

# after the clock tree: every spare flop must hang on a leaf of the tree, no longer on the port's net
proc spare_mark_flops {clock_port} {
    set block [ord::get_db_block]
    set root [spare_clock_net $clock_port]
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_spare [$inst getName]] || ![string match *_flop_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || $net eq $root} {
            error "spares: [$inst getName] is not on a leaf of the clock tree"
        }
        lappend flops [$inst getName]
    }
    if {[llength $flops] != 2 * $::spare_groups} {
        error "spares: [llength $flops] spare flops, [expr {2 * $::spare_groups}] planned"
    }
    set_dont_touch [get_cells $flops]
    puts "spares: [llength $flops] flops on the clock tree, marked don't-touch"
}
