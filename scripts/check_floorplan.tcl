source flow/common/setup.tcl
source flow/$::env(BLOCK)/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set failures 0

proc check {ok message} {
    puts "[expr {$ok ? "pass" : "FAIL"}] $message"
    if {!$ok} { incr ::failures }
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

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }] core_left core_bottom core_right core_top
set die_width [microns [$die dx]]
set middle_y [expr {($core_bottom + $core_top) / 2}]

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
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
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
    if {[string match SDFH* $master]} { lappend scan $inst }
}
set stray [lmap name $plain { if {[llength [lmap p $scan_keep_out { if {[string match $p $name]} { set p } else continue }]]} continue { set name } }]
check [expr {![llength $stray]}] "[llength $scan] scan flops, [llength $plain] plain flops of which [llength $stray] not listed as kept out"
# the next scan flop, through buffers and inverters that repair put on the way
proc scan_successor {net} {
    set front [list $net]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next_front {}
        foreach net $front {
            foreach pin [$net getITerms] {
                set name [[$pin getMTerm] getName]
                set master [[$pin getInst] getMaster]
                if {$name eq "SI"} { return [$pin getInst] }
                if {$name eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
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
                if {[[$pin getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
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

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
