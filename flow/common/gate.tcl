source flow/common/setup.tcl
source flow/$::level/setup.tcl

set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "place"}]
set sdc_files [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : $::sdc_func}]
set failures {}

# object queries that match nothing are constraint faults here
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query gate_$query
    proc $query {args} [format {
        set found [gate_%1$s {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend ::failures "%1$s $args matches nothing"
        }
        return $found
    } $query]
}

read_libraries
read_db $::build_dir/$stage.odb
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_wire_values

# every endpoint constrained and clocked, no loop
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    lappend failures "timing setup has unconstrained endpoints, unclocked registers or loops"
}

# macros legal
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
}

# supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
        lappend failures "supply $net is not connected in one piece"
    }
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
        }
    }
}

foreach failure [lsort -unique $failures] {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "gate $stage: [llength [lsort -unique $failures]] failures"
    exit 1
}
puts "gate $stage: PASS"
