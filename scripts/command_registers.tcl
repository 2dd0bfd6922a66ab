source flow/common/setup.tcl
source flow/$::level/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# each partition's command register against its command pins
puts "command registers at $stage: flops, span of the flops, pin centre, mean and farthest distance from it (um)"
for {set part 0} {$part < 4} {incr part} {
    set partition [$block findInst u_unpack$part]
    if {$partition eq "NULL"} {
        error "command registers: no partition u_unpack$part"
    }

    # pin centre of cmd_valid and cmd_data
    set pin_x {}
    set pin_y {}
    foreach iterm [$partition getITerms] {
        if {[string match {cmd_valid} [[$iterm getMTerm] getName]] || [string match {cmd_data*} [[$iterm getMTerm] getName]]} {
            if {[$iterm getNet] ne "NULL"} {
                set box [$iterm getBBox]
                lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                lappend pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    if {![llength $pin_x]} {
        error "command registers: u_unpack$part has no connected command pin"
    }
    set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set centre_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]

    set flops 0
    set sum 0.0
    set farthest 0.0
    set xs {}
    set ys {}
    # instance names keep the escaped brackets of the generate block
    set prefix "u_resid_core.u_dispatch.g_part\\\[$part\\\].u_cmd."
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} {
            continue
        }
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [microns $x]
        set y [microns $y]
        lappend xs $x
        lappend ys $y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        set sum [expr {$sum + $distance}]
        set farthest [expr {max($farthest, $distance)}]
        incr flops
    }
    if {!$flops} {
        error "command registers: no flop of partition $part's register"
    }
    puts [format "partition %d: %3d flops, x %.1f to %.1f, y %.1f to %.1f, pins at (%.1f, %.1f), mean %.1f, farthest %.1f" \
        $part $flops [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$ys] $centre_x $centre_y [expr {$sum / $flops}] $farthest]
}
