# gatesyn tools/synth_top.tcl TOP OUT_DIR SDC BLOCK_LIB RTL_FILE...
# Each hardened partition is a black box, timed by the view in BLOCK_LIB.
lassign $argv top out sdc block_lib
set rtl [lrange $argv 4 end]
file mkdir $out
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# libraries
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
read_liberty [list $lib_dir/fakeregfile_128x64.lib $block_lib]

# cells barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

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
