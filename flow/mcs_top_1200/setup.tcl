source flow/mcs_top/setup.tcl

# the 1.2 GHz grade adds SLVT, and its rows then need SLVT fill as well
set vts {L R SL}
set sdc_func constraints/mcs_top_1200.func.sdc
set sdc_shift constraints/mcs_top_1200.shift.sdc
set fill_cells [concat {*}[lmap vt $vts {
    lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $cell _ASAP7_75t_ $vt }
}]]

# the M5 track just inside each register file's pin edge is blocked (floorplan.tcl)
set regfile_inner_track_block 1

# Flat timing reads the top's output budgets against a partition register as the mean clock arrival,
# with less common clock path than the top's own reference: u_rst_core.port_q to prim_valid read +21.1
# ps in the top alone and -7.3 ps flat. The last repair therefore aims at 50 ps.
set eco_setup_margin 50
