source flow/mcs_unpack/setup.tcl

# the 1.2 GHz grade adds SLVT, and its rows then need SLVT fill as well
set vts {L R SL}
set core_width 127.872
set sdc_func constraints/mcs_unpack_1200.func.sdc
set sdc_shift constraints/mcs_unpack_1200.shift.sdc
set fill_cells [concat {*}[lmap vt $vts {
    lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $cell _ASAP7_75t_ $vt }
}]]
