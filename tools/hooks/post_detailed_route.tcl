# laypnr mends the markers that detailed routing leaves and returns their count; where some stay,
# their nets lose their wires and are routed again first, around the wires that stand
set route_markers [finish_route]
if {$route_markers > 0} {
    detailed_route -check_only -output_drc $report_dir/route.markers.rpt {*}$route_args
    set file [open $report_dir/route.markers.rpt]
    set marker_nets {}
    foreach name [lsort -unique [regexp -all -inline {net:[^\s]+} [read $file]]] {
        set net [[ord::get_db_block] findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend marker_nets [$net getName]
    }
    close $file
    puts "route: [llength $marker_nets] nets at $route_markers markers routed again"
    detailed_route -first_nets $marker_nets {*}$route_args
    set route_markers [finish_route]
}
