source flow/common/setup.tcl
source flow/$::level/setup.tcl
source flow/common/scan.tcl

read_layout_libraries
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints
set_wire_values

# core size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: netlist area %.1f um2, core %s x %s um, utilization %.1f%%" \
    $netlist_area $core_width $core_height [expr {100 * $netlist_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# macro corners stay on the 48 nm grid of the memory pins
proc on_grid {value {direction down}} {
    set steps [expr {$value / 0.048}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$steps * 0.048}
}

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# each memory pin edge goes midway between two M5 strap pairs: a strap a track or two from the
# edge left hundreds of spacing faults at the regfiles' pins, which stand 144 nm apart
proc clear_of_straps {x direction} {
    dict with ::m5_straps {
        set first [expr {$::core_left + $offset + ($width + $spacing) / 2 + $pitch / 2}]
    }
    set steps [expr {($x - $first) / [dict get $::m5_straps pitch]}]
    set steps [expr {$direction eq "up" ? ceil($steps) : ($direction eq "down" ? floor($steps) : round($steps))}]
    on_grid [expr {$first + $steps * [dict get $::m5_straps pitch]}]
}

# the memory pins are 24 nm squares on the edge; with an M5 track over them the router drops a via
# into each pin and patches M4 into the supply bars beside it, so the pin centres go between two M5
# tracks and every pin is entered on M4 from outside
proc between_tracks {x pin_offset} {
    set centre [expr {$x + $pin_offset - 0.036}]
    set excess [expr {$centre - 0.048 * floor($centre / 0.048 + 1e-6)}]
    expr {round(($x - $excess) * 1000) / 1000.0}
}

# staging pairs on the north edge
# u_stage0 MY | channel | u_stage1 R0, u_stage2 MY | channel | u_stage3 R0, so that each pair's
# pin edges face across its own channel; the choice of rounding keeps the two channels alike
set staging [macros_of fakeram_256x128]
lassign [macro_size [lindex $staging 0]] stage_width stage_height
set channel [expr {($core_width - 4 * $stage_width) / 2}]
set stage_y [on_grid [expr {$core_top - $stage_height}]]
set pin_edge0 [clear_of_straps [expr {$core_left + $stage_width}] up]
set pin_edge3 [clear_of_straps [expr {$core_right - $stage_width}] down]
set best_difference inf
foreach direction {down up} {
    set edge1 [clear_of_straps [expr {$core_left + $stage_width + $channel}] $direction]
    set edge2 [clear_of_straps [expr {$edge1 + 2 * $stage_width}] up]
    set difference [expr {abs(($edge1 - $pin_edge0) - ($pin_edge3 - $edge2))}]
    if {$difference < $best_difference} {
        set best_difference $difference
        set pin_edge1 $edge1
        set pin_edge2 $edge2
    }
}
set stage_x [list [expr {$pin_edge0 - $stage_width}] $pin_edge1 [expr {$pin_edge2 - $stage_width}] $pin_edge3]
foreach name $staging x $stage_x orientation {MY R0 MY R0} {
    set x [between_tracks $x [expr {$orientation eq "MY" ? $stage_width - 0.012 : 0.012}]]
    place_macro -macro_name $name -location [list $x $stage_y] -orientation $orientation -exact
}

# vertex memories in the south-east quarter
# beside the triangle assembly and the primitive registers, pins west towards the logic
set vertex [macros_of fakeregfile_128x64]
lassign [macro_size [lindex $vertex 0]] vertex_width vertex_height
set vertex_gap 18.0
# 12 um above the south edge for the port logic, less where the staging memories leave no room
set vertex_y [on_grid [expr {min($core_bottom + 12.0, $stage_y - 2 * $macro_halo - 1.0 - $vertex_height)}]]
if {$vertex_y < $core_bottom} {
    error "floorplan: no room for the vertex memories below the staging memories"
}
set x [clear_of_straps [expr {$core_right - $vertex_width}] down]
foreach name [lreverse $vertex] {
    set x [between_tracks $x 0.012]
    place_macro -macro_name $name -location [list $x $vertex_y] -orientation R0 -exact
    set x [clear_of_straps [expr {$x - $vertex_gap - $vertex_width}] down]
}

foreach name [concat $staging $vertex] {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] x y
    puts "floorplan: $name [$inst getOrient] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# rows, taps and keep-outs
# row pieces under 14 um beside a macro would get no tap, so they are dropped
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
dict with m5_straps {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memory rails are horizontal M4 bars, met by the M5 straps
define_pdn_grid -name memories -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# pins
# all on the south edge: fill write in the west half, primitives and release in the east half,
# command, reset and scan on either side of the clock at the centre
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set middle [expr {$die_width / 2}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary

# each half is shared out by pin count
set fill [port_names {fw_*}]
set west_inner [port_names {cmd_valid cmd_data* rst_core_n scan_en scan_in*}]
set east_inner [port_names {cmd_ready free_* rel_* scan_out*}]
set primitives [port_names {po_*}]
set half [expr {$middle - 3.0}]
set fill_end [expr {2.0 + $half * [llength $fill] / double([llength $fill] + [llength $west_inner])}]
set primitive_start [expr {$middle + 1.0 + $half * [llength $east_inner] / double([llength $east_inner] + [llength $primitives])}]
set_io_pin_constraint -region bottom:2-$fill_end -pin_names $fill
set_io_pin_constraint -region bottom:$fill_end-[expr {$middle - 1}] -pin_names $west_inner
set_io_pin_constraint -region bottom:[expr {$middle + 1}]-$primitive_start -pin_names $east_inner
set_io_pin_constraint -region bottom:$primitive_start-[expr {$die_width - 2}] -pin_names $primitives
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# scan flops
scan_swap $scan_keep_out scan_en
global_connect

save_stage floorplan
report_stage floorplan
