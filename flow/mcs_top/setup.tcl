set vts {L R}
set macro_masters {fakeregfile_128x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
set sdc_func constraints/mcs_top.func.sdc
set sdc_shift constraints/mcs_top.shift.sdc

# partition views
# The hardened partition's own abstract and timing views once they exist, else the floorplan stand-in
# and the budget views of synthesis.
set partition_lef $::env(PARTITION_LEF)
set partition_lib(SS) $::env(PARTITION_LIB_SS)
set partition_lib(FF) $::env(PARTITION_LIB_FF)

# floorplan
set channel 12.0
set strip 45.0
set side_margin 10.0
set north_margin 8.0
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R
set pin_order constraints/mcs_top.pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# scan
# Chains 0 to 15 pass through the partitions, 16 to 19 run on clk_core and 20 on clk_reg.
set scan_core_chains {16 17 18 19}
set scan_reg_chain 20
set scan_keep_out {*.meta_q* *rst_*.sync_q* *rst_*.hold*_q* *rst_*.port_q*}
set scan_enable_buffer BUFx4f_ASAP7_75t_R

# ports with a buffer tree of their own
set own_tree_ports {clk_core clk_reg scan_en}
set port_buffer BUFx2_ASAP7_75t_R

# placement and clock tree
set place_density 0.60
set command_region_width 24.0
set command_region_height 8.1
set lookahead_region_width 30.0
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_cluster_size 20
set clock_cluster_diameter 40
set trunk_buffer BUFx4f_ASAP7_75t_L
set trunk_step 15.0

# spare cells: along the strip in proportion to its cells, with two near each of the register block,
# dispatch, the command registers and the merge, and three at each end of the strip; the rows above
# the strip are the channel under the partitions
set spare_groups 24
set spare_rows_top [expr {$core_margin + $strip}]
set spare_plan {
    {near 2 {u_regs.* u_reg_if.*}}
    {near 2 {u_resid_core.u_dispatch.*} {u_resid_core.u_dispatch.g_part*.u_cmd.*}}
    {near 2 {u_resid_core.u_dispatch.g_part*.u_cmd.*}}
    {near 2 {u_merge.*}}
    {end 3 west}
    {end 3 east}
    {rest 10 {}}
}
# The flow's hold figures come out a few ps better than flat timing of both levels, and a wider
# margin costs hold buffers that the cell area cannot spare.
set hold_margin 8
# The last repair's slew buffers on the fill write bus to partition 0 took its setup slack from
# +30.8 to -3.3 ps, and a repair aimed at 0 then stopped at +3.7. Aimed at 20 ps it ends near there.
set eco_setup_margin 20
set fill_cells {}
foreach vt $vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# power
set supply_volts 0.63
set ir_limit_pct 2.0

proc read_partition_views {} {
    foreach corner {SS FF} {
        read_liberty -corner $corner $::partition_lib($corner)
    }
}

proc load_top_stage {stage {tree_built 0}} {
    read_libraries
    read_partition_views
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built $tree_built
    read_constraints
    set_wire_values
    set_dont_use $::dont_use
}
