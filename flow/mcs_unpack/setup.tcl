# libraries and constraints
set vts {L R}
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
set sdc_func constraints/mcs_unpack.func.sdc
set sdc_shift constraints/mcs_unpack.shift.sdc

# floorplan
# The core keeps its outline when the netlist changes, so that the top and the chip floorplan keep
# theirs; the netlist then sets the starting utilization, which must stay near its 53% target.
set core_utilization 0.53
set core_width 127.764
set core_height 127.98
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R
set pin_layer_vertical M5
set pin_layer_horizontal M4
set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# scan
set scan_chains 4
set scan_keep_out {*.meta_q* *rst_sync*.sync_q* *rst_sync*.hold*_q*}
set scan_enable_buffer BUFx4f_ASAP7_75t_R

# placement
set place_density 0.68

# spare cells: ten groups over the decoder, slots, triangle and output logic, six over the rest
set spare_groups 16
set spare_plan {
    {near 10 {u_decode.* u_slots.* u_tri.* u_out.*}}
    {rest 6 {u_decode.* u_slots.* u_tri.* u_out.*}}
}

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 30
set clock_cluster_diameter 60
set clock_wire_layer M5
# hold inside a block reads 4 to 6 ps worse in flat timing than alone, and routing takes 1 to 2 ps of
# what repair leaves on global routes
set hold_margin 9

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set fill_cells [concat {*}[lmap vt $vts {
    lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $cell _ASAP7_75t_ $vt }
}]]
