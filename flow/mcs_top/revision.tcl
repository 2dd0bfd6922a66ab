# The revision byte of ID: eight pairs of a tie-high and a tie-low cell (u_rev.g_bit[N].u_tie_hi and
# u_tie_lo), each output net on the cell that gives today's value. A change in metal moves a net from
# one cell of its pair to the other.

proc revision_cells {} {
    set block [ord::get_db_block]
    set pairs {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set pair {}
        foreach kind {hi lo} {
            set inst [$block findInst "u_rev.g_bit\[$bit\].u_tie_$kind"]
            if {$inst eq "NULL"} { error "revision: no tie-$kind cell for bit $bit" }
            lappend pair $inst
        }
        lappend pairs $pair
    }
    return $pairs
}

# the output net of each pair: the one of its two cells' nets that has a load
proc revision_nets {} {
    set nets {}
    foreach pair [revision_cells] {
        set found {}
        foreach inst $pair {
            set pin [expr {[string match *_hi [$inst getName]] ? "H" : "L"}]
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend found $net }
        }
        if {[llength $found] != 1} {
            error "revision: [[lindex $pair 0] getName] and its partner drive [llength $found] loaded nets"
        }
        lappend nets [lindex $found 0]
    }
    return $nets
}

# at the floorplan: repair may neither merge nor sweep the sixteen cells or their eight output nets
proc revision_mark {} {
    set cells {}
    foreach pair [revision_cells] {
        foreach inst $pair { lappend cells [$inst getName] }
    }
    set nets [lmap net [revision_nets] { $net getName }]
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
    puts "revision: [llength $cells] tie cells and [llength $nets] output nets marked don't-touch"
}

# after timing repair and before detailed placement: the pairs stand in eight rows one above the
# other, tie-high west of tie-low and abutting it, next to the median of their loads, on sites free
# of fixed cells, keep-outs and channels; they are locked there, so that no later legalisation parts
# them
proc revision_place {} {
    set block [ord::get_db_block]
    set pairs [revision_cells]
    set xs {}
    set ys {}
    foreach net [revision_nets] {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            lassign [[$pin getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set target_x [spare_median $xs]
    set target_y [spare_median $ys]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core [$block getCoreArea]
    set pair_width 0
    foreach inst [lindex $pairs 0] { incr pair_width [[$inst getMaster] getWidth] }
    # fixed cells, keep-outs and channels block a column
    set blocked [concat [spare_keepouts] [spare_channels]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows [spare_row_boxes]
    set x0 [expr {[$core xMin] + (($target_x - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {[$core yMin] + (($target_y - [$core yMin]) / $row_height - 4) * $row_height}]
    set found {}
    for {set ring 0} {$ring < 400 && ![llength $found]} {incr ring} {
        foreach dx [list $ring [expr {-$ring}]] {
            foreach dy {0 -1 1 -2 2 -3 3 -4 4} {
                set x [expr {$x0 + $dx * $site_width}]
                set y [expr {$y0 + $dy * $row_height}]
                set box [list $x $y [expr {$x + $pair_width}] [expr {$y + 8 * $row_height}]]
                if {[spare_box_free $box $rows $blocked]} {
                    set found [list $x $y]
                    break
                }
            }
            if {[llength $found]} break
        }
    }
    if {![llength $found]} { error "revision: no free column for the tie pairs" }
    lassign $found x y
    set bit 0
    foreach pair $pairs {
        set row_y [expr {$y + $bit * $row_height}]
        set orient R0
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $row_y} { set orient [$row getOrient]; break }
        }
        set cell_x $x
        foreach inst $pair {
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus LOCKED
            incr cell_x [[$inst getMaster] getWidth]
        }
        incr bit
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "revision: eight tie pairs locked at %.3f %.3f, %.1f um from their loads' median" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {hypot($x - $target_x, $y - $target_y) / double($dbu)}]]
    return [list [expr {$x + $pair_width / 2}] [expr {$y + 4 * $row_height}]]
}
