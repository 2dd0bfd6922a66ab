#!/bin/sh
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real build
# folder with everything one folder below it
set -e
build=$(realpath "$1")
netlist=$2
top=$3
shift 3
lib=$PLATFORM_DIR/lib/NLDM
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$build/synth/stages/reference.v" "$build/synth/stages/reference.v.boxes" "$work/in/"
cp -r "$build/synth/stages" "$work/in/stages"
# physical cells are not in the reference; the outputs named after TOP, such as scan_out once the
# chains are stitched, leave both sides and become plain wires
sed -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' "$netlist" > "$work/in/netlist.v"
for port in "$@"; do
    for file in "$work/in/netlist.v" "$work/in/reference.v"; do
        perl -0pi -e "s/(module\s+$top\s*\([^;]*?)\b$port\b\s*,?\s*/\$1/; s/,(\s*\)\s*;)/\$1/;
            s/\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?$port\s*;)/wire\$1/; s/^(\s*wire\b[^;\n]*\b$port\s*;\n)\1/\$1/m" "$file"
    done
done
# EQUIV_VT names the thresholds of a grade whose netlist holds SLVT cells
libs=""
for vt in ${EQUIV_VT:-L R}; do
    for file in INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120; do
        gunzip -c "$lib/asap7sc7p5t_$file.lib.gz" > "$work/in/$file.lib"
        libs="$libs'in/$file.lib', "
    done
    cp "$lib/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib" "$work/in/"
    libs="$libs'in/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib', "
done
cp "$lib/fakeram_256x128.lib" "$lib/fakeregfile_128x64.lib" "$work/in/"
libs="$libs'in/fakeram_256x128.lib', 'in/fakeregfile_128x64.lib'"
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
JOB
cd "$work"
eqcheck --config job.yaml
