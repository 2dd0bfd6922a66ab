source flow/mcs_unpack/setup.tcl

# the 1.2 GHz grade adds SLVT, which repair takes on the late cones only
set vts {L R SL}
set sdc_func constraints/mcs_unpack_1200.func.sdc
set sdc_shift constraints/mcs_unpack_1200.shift.sdc
