source flow/common/setup.tcl
source flow/$::level/setup.tcl
source flow/common/scan.tcl
source flow/mcs_top/scan.tcl
source flow/common/spares.tcl
source flow/mcs_top/revision.tcl

load_top_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# command registers
# Each partition's register sits in the channel under that partition's command pins, so that its
# bus runs short and straight; the placer would otherwise pull all four towards the lookahead queue.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set part 0} {$part < 4} {incr part} {
    set partition [$block findInst u_unpack$part]
    set left {}
    set right {}
    set bottom {}
    foreach iterm [$partition getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "cmd_valid" || [string match {cmd_data*} $pin]) && [$iterm getNet] ne "NULL"} {
            set box [$iterm getBBox]
            lappend left [$box xMin]
            lappend right [$box xMax]
            lappend bottom [$box yMin]
        }
    }
    set centre [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2}]
    set top [expr {[tcl::mathfunc::min {*}$bottom] - round($macro_halo * $dbu)}]
    set region [odb::dbRegion_create $block command_region$part]
    odb::dbBox_create $region [expr {$centre - round($command_region_width * $dbu / 2)}] \
        [expr {$top - round($command_region_height * $dbu)}] \
        [expr {$centre + round($command_region_width * $dbu / 2)}] $top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region command_group$part]
    set prefix "u_resid_core.u_dispatch.g_part\\\[$part\\\].u_cmd."
    set members 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "place: no cell of partition $part's command register"
    }
    puts "place: $members cells of partition $part's command register in command_region$part"
}

# lookahead queue
# The memory's pins face west, so the queue's registers are held west of it. In one draw the placer
# put them east of the memory, and every pin net then crossed it on M6, the only layer over it, which
# overflowed by a track on most of its rows.
set memory [$block findInst u_laq.u_mem]
set edge [[$memory getBBox] xMin]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block lookahead_region]
odb::dbBox_create $region [expr {$edge - round($lookahead_region_width * $dbu)}] [$core yMin] \
    [expr {$edge - round($macro_halo * $dbu)}] [expr {round(($core_margin + $strip) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region lookahead_group]
set members 0
foreach inst [$block getInsts] {
    if {[string first u_resid_core.u_lookahead. [$inst getName]] == 0} {
        $group addInst $inst
        incr members
    }
}
if {!$members} {
    error "place: no cell of the lookahead queue"
}
puts "place: $members cells of the lookahead queue in lookahead_region"

# first placement, for the chain order
global_placement -density $place_density -skip_io

# scan chains
set core_flops [scan_flops_of clk_core]
set reg_flops [scan_flops_of clk_reg]
if {![llength $core_flops] || ![llength $reg_flops]} {
    error "scan: a clock has no scan flops"
}
scan_stitch_chains $core_flops $scan_core_chains scan_in scan_out
scan_stitch_chains $reg_flops [list $scan_reg_chain] scan_in scan_out
scan_enable_tree scan_en $scan_enable_buffer 24
set_dont_touch [get_cells scan_en_buf_*]
buffer_ports -inputs -outputs
global_connect

# timing-driven placement
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# revision tie pairs and spare cells, after timing repair, so that neither the chains nor the placer
# before saw them; no group comes nearer the tie pairs than the spacing of groups
set revision_spot [revision_place]
insert_spares clk_core [list $revision_spot]
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage place
