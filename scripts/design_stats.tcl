if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "error: no database [expr {[info exists ::env(DB)] ? $::env(DB) : {(DB unset)}}]"
    exit 1
}
set hold_prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

if {[catch {read_db $::env(DB)} message]} {
    puts "error: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    puts "error: $::env(DB) holds no block"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# fill, taps, decaps and end caps are not counted as cells
proc is_physical {master} {
    if {[string match {CORE_SPACER*} [$master getType]] || [string match {CORE_WELLTAP*} [$master getType]]} {
        return 1
    }
    if {[string match {ENDCAP*} [$master getType]]} { return 1 }
    regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]
}

set cell_count 0
set cell_area 0.0
set synth_area 0.0
set physical_area 0.0
set macro_count 0
set macro_area 0.0
set slvt_count 0
set slvt_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters {}
set macro_masters {}
set spare_count 0
set spare_area 0.0
set spare_groups {}
set spare_masters {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr macro_masters $name
        incr macro_count
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {[is_physical $master]} {
        set physical_area [expr {$physical_area + [area $master]}]
        continue
    }

    # spare cells are counted apart, every other figure is over the functional cells
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + [area $master]}]
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} { dict incr spare_groups $group }
        dict incr spare_masters $name
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [area $master]}]

    # a scan flop counts as the plain flop that synthesis wrote, for the starting utilization
    if {[regexp {^SDFH(x\d_ASAP7_75t_\w+)$} $name -> suffix]} {
        set plain [[ord::get_db] findMaster DFFHQN$suffix]
        if {$plain ne "NULL"} {
            set synth_area [expr {$synth_area + [area $plain]}]
        } else {
            set synth_area [expr {$synth_area + [area $master]}]
        }
    } else {
        set synth_area [expr {$synth_area + [area $master]}]
    }

    if {[string match *_SL $name]} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + [area $master]}]
    }
    if {[regexp "^${hold_prefix}\\d+\$" [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + [area $master]}]
        dict incr hold_masters $name
    }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
if {$core_area <= 0} {
    puts "error: $::env(DB) has no core area"
    exit 1
}

puts [format "figure block %s" [$block getName]]
puts [format "figure core_area_um2 %.3f" $core_area]
puts [format "figure cell_count %d" $cell_count]
puts [format "figure cell_area_um2 %.3f" $cell_area]
puts [format "figure synth_cell_area_um2 %.3f" $synth_area]
puts [format "figure physical_area_um2 %.3f" $physical_area]
puts [format "figure macro_count %d" $macro_count]
puts [format "figure macro_masters %s" [join [lmap {master count} $macro_masters { list "$master:$count" }] ,]]
puts [format "figure macro_area_um2 %.3f" $macro_area]
puts [format "figure slvt_count %d" $slvt_count]
puts [format "figure slvt_area_um2 %.3f" $slvt_area]
puts [format "figure hold_count %d" $hold_count]
puts [format "figure hold_area_um2 %.3f" $hold_area]
puts [format "figure hold_masters %s" [join [lmap {master count} $hold_masters { list "$master:$count" }] ,]]
puts [format "figure spare_count %d" $spare_count]
puts [format "figure spare_area_um2 %.3f" $spare_area]
puts [format "figure spare_groups %d" [dict size $spare_groups]]
puts [format "figure spare_masters %s" [join [lmap {master count} $spare_masters { list "$master:$count" }] ,]]
