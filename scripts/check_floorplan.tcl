source flow/common/setup.tcl
source flow/$::level/setup.tcl
# the spare mix and tie cell only; the flow's placement procedures are not used here
source flow/common/spares.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set failures 0

proc check {ok message} {
    puts "[expr {$ok ? "pass" : "FAIL"}] $message"
    if {!$ok} { incr ::failures }
}

proc finish {} {
    if {$::failures} {
        puts "floorplan check: $::failures failures"
        exit 1
    }
    puts "floorplan check: pass"
    exit 0
}

# the first few findings, for the end of a check line
proc first {items {count 4}} {
    if {![llength $items]} { return "" }
    set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} { append shown ", ..." }
    return " ($shown)"
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc is_filler {master} {
    expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
        || [string match DECAP* [$master getName]]}
}

if {![file exists $build_dir/$stage.odb]} {
    check 0 "no database $build_dir/$stage.odb"
    finish
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }] core_left core_bottom core_right core_top
set die_width [microns [$die dx]]
set middle_y [expr {($core_bottom + $core_top) / 2}]

# spare groups, from the placement stage on
set spare_clock_port clk_core
set spare_spread 5.0
set tree_built [expr {$stage ne "place"}]

proc group_name {index} {
    format spare_%02d $index
}

proc centre_of {inst} {
    lassign [box_of $inst] left bottom right top
    list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc signal_pins {inst direction} {
    lmap pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
        set pin
    }
}

# loads of a net: its input pins and ports other than the driver
proc net_loads {net} {
    if {$net eq "NULL"} { return 0 }
    set loads [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} { incr loads }
    }
    return $loads
}

# the clock port's net reached from a flop's clock net through buffers and inverters only
proc clock_root_distance {net root} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq $root} { return $depth }
        set drivers [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
        if {[llength $drivers] != 1} { return -1 }
        set driver [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return -1 }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return -1 }
        set net [$input getNet]
    }
    return -1
}

# Keep-outs and channels are worked out here from the macros, not taken from the flow's procedures,
# so that a fault there is not copied. A keep-out is a macro box grown by the halo. A channel is the gap
# narrower than the channel width between two keep-outs that face each other, and at the top every row
# above spare_rows_top, which is the channel under the partitions.
proc blocked_boxes {macros} {
    set keepouts {}
    foreach macro $macros {
        lassign [box_of $macro] left bottom right top
        lappend keepouts "the keep-out of [$macro getName]" [list [expr {$left - $::macro_halo}] \
            [expr {$bottom - $::macro_halo}] [expr {$right + $::macro_halo}] [expr {$top + $::macro_halo}]]
    }
    set channels {}
    foreach {a_name a} $keepouts {
        lassign $a al ab ar at
        foreach {b_name b} $keepouts {
            lassign $b bl bb br bt
            set name "the channel beside [lindex $a_name end] and [lindex $b_name end]"
            if {$bl >= $ar && $bl - $ar < $::spare_channel_width && $ab < $bt && $bb < $at} {
                lappend channels $name [list $ar [expr {max($ab, $bb)}] $bl [expr {min($at, $bt)}]]
            }
            if {$bb >= $at && $bb - $at < $::spare_channel_width && $al < $br && $bl < $ar} {
                lappend channels $name [list [expr {max($al, $bl)}] $at [expr {min($ar, $br)}] $bb]
            }
        }
    }
    if {[info exists ::spare_rows_top]} {
        set die [[ord::get_db_block] getDieArea]
        lappend channels [format "the rows above %.2f um" $::spare_rows_top] \
            [list [microns [$die xMin]] $::spare_rows_top [microns [$die xMax]] [microns [$die yMax]]]
    }
    list $keepouts $channels
}

proc overlaps {a b} {
    lassign $a al ab ar at
    lassign $b bl bb br bt
    expr {$al < $br - 0.001 && $bl < $ar - 0.001 && $ab < $bt - 0.001 && $bb < $at - 0.001}
}

if {$stage ne "floorplan"} {
    set groups {}
    set strays {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {[regexp {^spare_(\d\d)_(\w+)$} $name -> index suffix] && ($suffix eq "tie" || [dict exists $spare_cells $suffix])} {
            dict set groups [scan $index %d] $suffix $inst
        } else {
            lappend strays $name
        }
    }
    check [expr {![llength $strays]}] "[llength $strays] cells named spare_ outside the group pattern[first $strays]"
    set expected {}
    for {set index 0} {$index < $spare_groups} {incr index} { lappend expected [group_name $index] }
    set found [lmap index [lsort -integer [dict keys $groups]] { group_name $index }]
    check [expr {$found eq $expected}] \
        "[llength $found] spare groups[expr {[llength $found] ? " ([lindex $found 0] to [lindex $found end])" : ""}], $spare_groups planned"

    # cells and masters
    set wrong {}
    set masters [dict merge $spare_cells [list tie $spare_tie_cell]]
    foreach name $expected {
        set index [scan [string range $name 6 end] %d]
        dict for {suffix master} $masters {
            if {![dict exists $groups $index $suffix]} {
                lappend wrong "${name}_$suffix missing"
            } elseif {[[[dict get $groups $index $suffix] getMaster] getName] ne $master} {
                lappend wrong "${name}_$suffix is [[[dict get $groups $index $suffix] getMaster] getName]"
            } elseif {[[dict get $groups $index $suffix] getPlacementStatus] eq "NONE"} {
                lappend wrong "${name}_$suffix unplaced"
            }
        }
    }
    check [expr {![llength $wrong]}] \
        "spare groups hold [dict size $masters] placed cells each of the planned masters: [llength $wrong] faults[first $wrong]"

    # connections
    set port [$block findBTerm $spare_clock_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        check 0 "no net on the clock port $spare_clock_port"
        finish
    }
    set root [$port getNet]
    set inputs 0
    set open_inputs {}
    set outputs 0
    set driven_outputs {}
    set clocks {}
    set bad_clocks {}
    set bad_ties {}
    set tie_nets {}
    dict for {index cells} $groups {
        set tie_name [group_name $index]_lo
        set tie_net [$block findNet $tie_name]
        if {$tie_net eq "NULL"} {
            lappend bad_ties "no net $tie_name"
        } else {
            lappend tie_nets $tie_net
            set drivers [lmap pin [$tie_net getITerms] { if {[$pin isOutputSignal]} { pin_name $pin } else continue }]
            if {$drivers ne [list [group_name $index]_tie/L] || [llength [$tie_net getBTerms]]} {
                lappend bad_ties "$tie_name driven by [join $drivers +][join [lmap port [$tie_net getBTerms] { $port getName }] +]"
            }
            foreach pin [$tie_net getITerms] {
                if {[$pin isOutputSignal]} continue
                if {![string match [group_name $index]_* [[$pin getInst] getName]]} {
                    lappend bad_ties "$tie_name loads [pin_name $pin]"
                }
            }
        }
        dict for {suffix inst} $cells {
            if {$suffix eq "tie"} continue
            foreach pin [signal_pins $inst INPUT] {
                set net [$pin getNet]
                if {[[$pin getMTerm] getName] eq "CLK"} {
                    lappend clocks [pin_name $pin]
                    if {$net eq "NULL"} {
                        lappend bad_clocks "[pin_name $pin] open"
                    } elseif {!$tree_built && $net ne $root} {
                        lappend bad_clocks "[pin_name $pin] on [$net getName], not on $spare_clock_port"
                    } elseif {$tree_built && $net eq $root} {
                        lappend bad_clocks "[pin_name $pin] on the port's own net"
                    } elseif {$tree_built && [clock_root_distance $net $root] < 1} {
                        lappend bad_clocks "[pin_name $pin] on [$net getName], no buffer path to $spare_clock_port"
                    }
                    continue
                }
                incr inputs
                if {$net eq "NULL"} {
                    lappend open_inputs "[pin_name $pin] open"
                } elseif {[$net getName] ne $tie_name} {
                    lappend open_inputs "[pin_name $pin] on [$net getName]"
                }
            }
            foreach pin [signal_pins $inst OUTPUT] {
                incr outputs
                if {[$pin getNet] ne "NULL"} { lappend driven_outputs "[pin_name $pin] on [[$pin getNet] getName]" }
            }
        }
    }
    check [expr {![llength $open_inputs]}] \
        "spare inputs on their group's tie net: [llength $open_inputs] of $inputs open or elsewhere[first $open_inputs]"
    check [expr {![llength $bad_ties]}] \
        "spare tie nets driven by their own tie-low cell, loading their own group: [llength $bad_ties] faults in [llength $tie_nets] nets[first $bad_ties]"
    set clock_rule [expr {$tree_built ? "on leaves of the $spare_clock_port tree" : "on $spare_clock_port"}]
    check [expr {![llength $bad_clocks]}] \
        "spare flop clocks $clock_rule: [llength $bad_clocks] of [llength $clocks] elsewhere[first $bad_clocks]"
    check [expr {![llength $driven_outputs]}] \
        "spare outputs open: [llength $driven_outputs] of $outputs connected[first $driven_outputs]"

    # placement: each cell's centre within spare_spread of its group's centre, the mean of its cells' centres
    set blocks [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    lassign [blocked_boxes $blocks] keepouts channels
    set widest 0.0
    set widest_group ""
    set spread {}
    set inside {}
    dict for {index cells} $groups {
        set placed [lmap inst [dict values $cells] { if {[$inst getPlacementStatus] ne "NONE"} { set inst } else continue }]
        if {![llength $placed]} continue
        set centres [lmap inst $placed { centre_of $inst }]
        set x [expr {[tcl::mathop::+ {*}[lmap c $centres { lindex $c 0 }]] / [llength $centres]}]
        set y [expr {[tcl::mathop::+ {*}[lmap c $centres { lindex $c 1 }]] / [llength $centres]}]
        foreach inst $placed centre $centres {
            set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
            if {$distance > $widest} {
                set widest $distance
                set widest_group [group_name $index]
            }
            if {$distance > $spare_spread} { lappend spread [format "%s %.1f um" [$inst getName] $distance] }
            set box [box_of $inst]
            foreach {name area} [concat $keepouts $channels] {
                if {[overlaps $box $area]} { lappend inside "[$inst getName] in $name" }
            }
        }
    }
    check [expr {![llength $spread]}] [format "spare cells within %.1f um of their group's centre: largest %.2f um%s%s" \
        $spare_spread $widest [expr {$widest_group eq "" ? "" : " in $widest_group"}] [first $spread]]
    check [expr {![llength $inside]}] \
        "spare cells outside [expr {[llength $keepouts] / 2}] keep-outs and [expr {[llength $channels] / 2}] channels: [llength $inside] inside[first $inside]"

    # don't-touch: gates, ties and tie nets from creation, flops only once the tree has taken them
    set unmarked {}
    set early {}
    dict for {index cells} $groups {
        dict for {suffix inst} $cells {
            set marked [$inst isDoNotTouch]
            if {[string match flop_* $suffix]} {
                if {$tree_built && !$marked} { lappend unmarked [$inst getName] }
                if {!$tree_built && $marked} { lappend early [$inst getName] }
            } elseif {!$marked} {
                lappend unmarked [$inst getName]
            }
        }
    }
    foreach net $tie_nets {
        if {![$net isDoNotTouch]} { lappend unmarked [$net getName] }
    }
    check [expr {![llength $unmarked]}] \
        "spare gates, ties, tie nets[expr {$tree_built ? " and flops" : ""}] don't-touch: [llength $unmarked] unmarked[first $unmarked]"
    if {!$tree_built} {
        check [expr {![llength $early]}] "spare flops left unmarked for the clock tree: [llength $early] marked[first $early]"
    }
}

# revision ties at the top: eight abutting pairs, each output net on one cell of its pair
if {$stage ne "floorplan" && $design eq "mcs_top"} {
    set pairs {}
    set unpaired {}
    set outputs {}
    set unmarked {}
    set revision 0
    set read_bits 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set pair {}
        foreach kind {hi lo} master {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
            set name "u_rev.g_bit\[$bit\].u_tie_$kind"
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend unpaired "$name missing"
            } elseif {[[$inst getMaster] getName] ne $master} {
                lappend unpaired "$name is [[$inst getMaster] getName]"
            } elseif {[$inst getPlacementStatus] eq "NONE"} {
                lappend unpaired "$name unplaced"
            } else {
                lappend pair $inst
            }
        }
        if {[llength $pair] != 2} continue
        lassign $pair high low
        lassign [box_of $high] hl hb hr ht
        lassign [box_of $low] ll lb lr lt
        if {abs($hb - $lb) > 0.001 || abs($ht - $lt) > 0.001 || abs($hr - $ll) > 0.001} {
            lappend unpaired [format "bit %d: tie-high at %.3f %.3f, tie-low at %.3f %.3f" $bit $hl $hb $ll $lb]
        } else {
            lappend pairs $bit
        }
        foreach inst $pair { if {![$inst isDoNotTouch]} { lappend unmarked [$inst getName] } }

        # the output is the one of the two nets with a load
        set high_net [[$high findITerm H] getNet]
        set low_net [[$low findITerm L] getNet]
        set loaded {}
        if {[net_loads $high_net]} { lappend loaded $high_net }
        if {[net_loads $low_net]} { lappend loaded $low_net }
        if {$high_net ne "NULL" && $high_net eq $low_net} {
            lappend outputs "bit $bit: both cells on [$high_net getName]"
            continue
        }
        if {[llength $loaded] != 1} {
            lappend outputs "bit $bit: [llength $loaded] of the pair's nets have loads"
            continue
        }
        set net [lindex $loaded 0]
        set drivers [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { pin_name $pin } else continue }]
        if {[llength $drivers] != 1} {
            lappend outputs "bit $bit: [$net getName] driven by [join $drivers +]"
            continue
        }
        if {![$net isDoNotTouch]} { lappend unmarked [$net getName] }
        if {$net eq $high_net} { set revision [expr {$revision | (1 << $bit)}] }
        incr read_bits
    }
    check [expr {[llength $pairs] == 8 && ![llength $unpaired]}] \
        "revision tie pairs in one row and abutting: [llength $pairs] of 8[first $unpaired]"
    check [expr {$read_bits == 8 && ![llength $outputs]}] \
        "revision outputs each on exactly one cell of its pair with a load, the partner unloaded: $read_bits of 8[first $outputs]"
    check [expr {![llength $unmarked]}] "revision cells and output nets don't-touch: [llength $unmarked] unmarked[first $unmarked]"

    # the byte that the ties give against the value in the RTL
    set rtl [open rtl/top/mcs_top.v]
    set text [read $rtl]
    close $rtl
    if {![regexp {mcs_rev_tie\s*#\(\s*\.VALUE\s*\(8'h([0-9A-Fa-f]{2})\)} $text -> value]} {
        check 0 "no VALUE of mcs_rev_tie found in rtl/top/mcs_top.v"
    } elseif {$read_bits < 8} {
        check 0 "revision byte unread: [expr {8 - $read_bits}] of 8 bits without one loaded tie output"
    } else {
        check [expr {$revision == "0x$value"}] \
            [format "revision byte 0x%02X from the ties, 0x%s in the RTL" $revision [string toupper $value]]
    }
}

# the partition's floorplan, pins and chains; the top's pins and chains have checks of their own
if {$design ne "mcs_unpack"} finish

# utilization, counted on the synthesized netlist at the floorplan
if {$stage eq "floorplan"} {
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_filler $master]} continue
        # scan flops count as the flops that synthesis wrote
        if {[regexp {^SDFH(x\d_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
            set master [[ord::get_db] findMaster DFFHQN$suffix]
        }
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100 * $used / $core_area}]
    check [expr {abs($utilization - 100 * $core_utilization) <= 2.0}] \
        [format "utilization %.1f%%, target %.0f%%" $utilization [expr {100 * $core_utilization}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {![is_filler [$inst getMaster]]} {
        lappend cells $inst
    }
}

# macros
set expected {fakeram_256x128 {MY R0 MY R0} fakeregfile_128x64 {R0 R0 R0}}
dict for {master orientations} $expected {
    set names [lsort -dictionary [lmap inst $macros { if {[[$inst getMaster] getName] eq $master} { $inst getName } else continue }]]
    set found [lmap name $names { $block findInst $name }]
    check [expr {[llength $found] == [llength $orientations]}] "[llength $found] macros of $master"
    foreach inst $found orientation $orientations {
        if {$inst eq ""} continue
        lassign [box_of $inst] left bottom right top
        check [expr {[$inst getOrient] eq $orientation}] "[$inst getName] orientation [$inst getOrient], expected $orientation"
        check [expr {$left >= $core_left && $right <= $core_right && $bottom >= $core_bottom && $top <= $core_top}] \
            "[$inst getName] inside the core"
        check [expr {[$inst getPlacementStatus] in {LOCKED FIRM}}] "[$inst getName] fixed"
        if {$master eq "fakeram_256x128"} {
            check [expr {$core_top - $top < 1.0}] "[$inst getName] on the north edge"
        } else {
            check [expr {($bottom + $top) / 2 < $middle_y}] "[$inst getName] in the south half"
        }
    }
}
set staging [lsort -dictionary [lmap inst $macros { if {[[$inst getMaster] getName] eq "fakeram_256x128"} { $inst getName } else continue }]]
foreach {west east} $staging {
    set west_box [box_of [$block findInst $west]]
    set east_box [box_of [$block findInst $east]]
    set channel [expr {[lindex $east_box 0] - [lindex $west_box 2]}]
    check [expr {$channel >= 18.0}] [format "channel between %s and %s %.1f um" $west $east $channel]
}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        lassign [box_of $a] al ab ar at
        lassign [box_of $b] bl bb br bt
        if {$al < $br && $bl < $ar && $ab < $bt && $bb < $at} { check 0 "[$a getName] overlaps [$b getName]" }
    }
}

# keep-outs
set intruders 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lassign [box_of $inst] left bottom right top
    foreach macro $macros {
        lassign [box_of $macro] ml mb mr mt
        if {$left < $mr + $macro_halo - 0.001 && $right > $ml - $macro_halo + 0.001 \
            && $bottom < $mt + $macro_halo - 0.001 && $top > $mb - $macro_halo + 0.001} {
            incr intruders
            if {$intruders <= 5} { puts "  [$inst getName] within the halo of [$macro getName]" }
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um keep-out around the macros"

# pins
set off_edge {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend off_edge "[$port getName] (unplaced)"
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [$box yMin]]
    set name [$port getName]
    if {$y > 0.001} { lappend off_edge $name }
    if {[string match fw_* $name] && $x > $die_width / 2} { lappend off_edge "$name (east half)" }
    if {[string match po_* $name] && $x < $die_width / 2} { lappend off_edge "$name (west half)" }
    if {$name eq "clk_core" && abs($x - $die_width / 2) > 2.0} { lappend off_edge "$name (not central)" }
}
check [expr {![llength $off_edge]}] "signal pins on the south edge in their halves: [lrange $off_edge 0 4]"

# supply pins and layers
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
check [expr {[lsort -unique $supply_layers] eq "M6"}] "supply pins on [lsort -unique $supply_layers]"
set top_layer [lindex [split $signal_layers -] 1]
check [expr {$top_layer eq "M6" && [lindex [split $clock_layers -] 1] eq "M6"}] "routing layers $signal_layers, clock $clock_layers"
set high 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > 6} { incr high }
    }
}
check [expr {$high == 0}] "$high wire shapes above M6"

# scan
set plain {}
set scan {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} { lappend plain [$inst getName] }
    if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} { lappend scan $inst }
}
set stray [lmap name $plain { if {[llength [lmap p $scan_keep_out { if {[string match $p $name]} { set p } else continue }]]} continue { set name } }]
check [expr {![llength $stray]}] "[llength $scan] scan flops, [llength $plain] plain flops of which [llength $stray] not listed as kept out"
# the next scan flop, through buffers and inverters (clock inverters too) that repair put on the way
proc scan_successor {net} {
    set front [list $net]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next_front {}
        foreach net $front {
            foreach pin [$net getITerms] {
                set name [[$pin getMTerm] getName]
                set master [[$pin getInst] getMaster]
                if {$name eq "SI"} { return [$pin getInst] }
                if {$name eq "A" && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
                    lappend next_front [[[$pin getInst] findITerm Y] getNet]
                }
            }
        }
        set front $next_front
    }
    return ""
}

proc port_behind {net port} {
    set front [list $net]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next_front {}
        foreach net $front {
            if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} { return $net }
            foreach pin [$net getITerms] {
                if {[[$pin getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB|CKINV)} [[[$pin getInst] getMaster] getName]]} {
                    lappend next_front [[[$pin getInst] findITerm Y] getNet]
                }
            }
        }
        set front $next_front
    }
    return $net
}

if {$stage ne "floorplan"} {
    set reached 0
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set seen {}
        while {[set next [scan_successor $net]] ne ""} {
            if {[dict exists $seen [$next getName]]} break
            dict set seen [$next getName] 1
            incr length
            set net [[$next findITerm QN] getNet]
        }
        set net [port_behind $net "scan_out\[$chain\]"]
        set ends [expr {"scan_out\[$chain\]" in [lmap port [$net getBTerms] { $port getName }]}]
        check $ends "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
        lappend lengths $length
        incr reached $length
    }
    check [expr {$reached == [llength $scan]}] "chains hold $reached of [llength $scan] scan flops"
    set enable_loads [lmap pin [[[$block findBTerm scan_en] getNet] getITerms] { [[$pin getInst] getMaster] getName }]
    check [expr {[llength $enable_loads] == 1 && [string match BUF* [lindex $enable_loads 0]]}] \
        "scan_en drives a buffer tree from one buffer: $enable_loads"
    check [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths"
}

finish
