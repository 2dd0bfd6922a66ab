#!/bin/bash
# usage: scan_shift.sh BUILD_DIR TOP NETLIST...
# The first netlist holds TOP, the others the blocks that it instantiates. SIM names the simulator,
# SIM_TOP its option for the top module and SIM_NETLIST its options for a netlist without delays.
# PLATFORM_DIR is the kit's platform and MACRO_MODELS the memories' simulation models.
set -u

if [ $# -lt 3 ]; then
    sed -n 2p "$0"
    echo "scan-shift FAIL"
    exit 1
fi

build_dir=$1
top=$2
shift 2
work=$build_dir/scan_$top
mkdir -p "$work"

verdict() {
    echo "scan-shift $top $1"
    [ "$1" = PASS ]
}

for variable in SIM SIM_TOP SIM_NETLIST PLATFORM_DIR MACRO_MODELS; do
    if [ -z "${!variable:-}" ]; then
        echo "$variable is not set"
        verdict FAIL
        exit 1
    fi
done
for file in "$@" $MACRO_MODELS; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        verdict FAIL
        exit 1
    fi
done

# models of the kit's cells, written once into the build folder
cells=$build_dir/cells
if ! "$(dirname "$0")/cell_models.sh" "$cells"; then
    verdict FAIL
    exit 1
fi

lefs="$PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef $PLATFORM_DIR/lef/fakeram_256x128.lef"
lefs="$lefs $PLATFORM_DIR/lef/fakeregfile_128x64.lef"
if ! CELL_LEFS=$lefs tclsh "$(dirname "$0")/scan_trace.tcl" "$work" "$top" "$@"; then
    verdict FAIL
    exit 1
fi

log=$work/sim.log
$SIM $SIM_TOP scan_shift_tb $SIM_NETLIST "$cells"/*.v $MACRO_MODELS "$@" "$work/scan_shift_tb.v" > "$log" 2>&1
status=$?
grep -E '^chain [0-9]+ (cycle|length)' "$log"

chains=$(grep -c '^chain ' "$work/chains.txt")
reported=$(grep -cE '^chain [0-9]+ length [0-9]+ invert [01]: [0-9]+ of [0-9]+ bits wrong$' "$log")
wrong=$(grep -E '^chain [0-9]+ length [0-9]+ invert [01]: [0-9]+ of [0-9]+ bits wrong$' "$log" | awk '$7 != 0' | wc -l)
if [ $status -ne 0 ] || [ "$reported" -ne "$chains" ] || [ "$wrong" -ne 0 ]; then
    echo "simulator exit $status, $reported of $chains chains reported, $wrong with wrong bits (see $log)"
    verdict FAIL
    exit 1
fi
verdict PASS
