lassign $argv top out sdc
set rtl [lrange $argv 3 end]
file mkdir $out
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# libraries
# standard cells come first, since the first file sets the time unit (ps); SLVT only where SYNTH_VT
# names it
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set vts [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : "L R"}]
foreach vt $vts {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]

# cells barred
# DFFHQx4 has no scan twin and the scan swap maps DFFHQN to SDFH, so only DFFHQN and the one
# asynchronous-clear flop are left for registers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers
# every register of the RTL keeps its own cell, name and polarity, so that sign-off's register
# check and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/stages/reference.v
report_results
report_checks -path_count 10 > $out/timing.rpt
report_wns
report_tns
report_cell_usage -flat > $out/cells.rpt
report_design_area
write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.txt
