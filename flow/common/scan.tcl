proc bus_bit {name index} {
    return "$name\[$index\]"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# drivers left without loads go, back to the tie cell
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} return
        lappend drivers [$pin getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unloaded $input }
    }
    odb::dbNet_destroy $net
}

# DFFHQN becomes SDFH of the same drive and threshold; SDFH has QN alone, so the data path keeps its
# polarity and every chain link inverts
proc scan_swap {keep_out enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
        set name [$inst getName]
        if {[llength [lmap pattern $keep_out { if {[string match $pattern $name]} { set pattern } else continue }]]} {
            lappend kept $name
            continue
        }
        set connections {}
        foreach pin {CLK D QN} {
            lappend connections $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach {pin net} $connections {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] kept out: $kept"
    return $swapped
}

# chains run in vertical strips of equal flop count, up one half of the strip and down the other,
# so that each starts and ends near the scan ports on the south edge
proc scan_stitch {count in_port out_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        # spare flops stay off the chains
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2}]
        set up [lsort -integer -index 2 [lmap flop $strip { if {[lindex $flop 1] < $middle} { set flop } else continue }]]
        set down [lsort -integer -decreasing -index 2 [lmap flop $strip { if {[lindex $flop 1] >= $middle} { set flop } else continue }]]
        set previous [port_net [bus_bit $in_port $chain]]
        foreach flop [concat $up $down] {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        set out [$block findBTerm [bus_bit $out_port $chain]]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tied ne "NULL"} { remove_unloaded $tied }
        puts "scan: chain $chain has [llength $strip] flops"
    }
}

# the enable is held at 0 in func, so repair and port buffering leave its net alone; the tree is
# built here, nearby loads under one buffer at their centre, level by level up to a single buffer at
# the port
proc scan_enable_tree {port buffer fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set root [port_net $port]
    set loads {}
    foreach pin [$root getITerms] {
        lassign [[$pin getInst] getLocation] x y
        lappend loads [list $pin $x $y]
    }
    set level 0
    set made 0
    while {[llength $loads] > 1} {
        set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
        set sorted [lsort -integer -index 1 $loads]
        set next {}
        for {set start 0} {$start < [llength $sorted]} {incr start $per_column} {
            set column [lsort -integer -index 2 [lrange $sorted $start [expr {$start + $per_column - 1}]]]
            for {set first 0} {$first < [llength $column]} {incr first $fanout} {
                set group [lrange $column $first [expr {$first + $fanout - 1}]]
                set name "scan_en_buf_${level}_$made"
                set net [odb::dbNet_create $block "${name}_out"]
                set cell [odb::dbInst_create $block $master $name]
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    lassign $load pin x y
                    $pin disconnect
                    $pin connect $net
                    incr sum_x $x
                    incr sum_y $y
                }
                set x [expr {$sum_x / [llength $group]}]
                set y [expr {$sum_y / [llength $group]}]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm Y] connect $net
                [$cell findITerm A] connect $root
                lappend next [list [$cell findITerm A] $x $y]
                incr made
            }
        }
        set loads $next
        incr level
    }
    puts "scan: enable tree of $made buffers in $level levels"
}
