# Scan flops clocked by one clock, as odb instances with their locations.
proc scan_flops_of {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        # spare flops stay off the chains
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    return $flops
}

# The flops are cut into strips of equal count from west to east, one chain a strip. A chain runs
# east along the south half of its strip and back west along the north half, so that both its ends
# lie on the strip's west side, towards the scan ports.
proc scan_stitch_chains {flops chains in_port out_port} {
    set block [ord::get_db_block]
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set count [llength $chains]
    set index 0
    foreach chain $chains {
        set strip [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set ys [lsort -integer [lmap flop $strip { lindex $flop 2 }]]
        set middle [lindex $ys [expr {[llength $ys] / 2}]]
        set out [lsort -integer -index 1 [lmap flop $strip { if {[lindex $flop 2] < $middle} { set flop } else continue }]]
        set back [lsort -integer -decreasing -index 1 [lmap flop $strip { if {[lindex $flop 2] >= $middle} { set flop } else continue }]]
        set previous [port_net [bus_bit $in_port $chain]]
        foreach flop [concat $out $back] {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        set port [$block findBTerm [bus_bit $out_port $chain]]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tied ne "NULL"} { remove_unloaded $tied }
        puts "scan: chain $chain has [llength $strip] flops"
        incr index
    }
}
