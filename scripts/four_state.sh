#!/bin/bash
# usage: four_state.sh BUILD_DIR FILE...
# SIM names the simulator, which must run in four states, and SIM_TOP its option for the top module.
set -u

if [ $# -lt 2 ]; then
    sed -n 2p "$0"
    echo "four-state FAIL"
    exit 1
fi

build_dir=$1
shift
log=$build_dir/four_state.log
mkdir -p "$build_dir"

verdict() {
    echo "four-state $1"
    [ "$1" = PASS ]
}

for variable in SIM SIM_TOP; do
    if [ -z "${!variable:-}" ]; then
        echo "$variable is not set"
        verdict FAIL
        exit 1
    fi
done

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        verdict FAIL
        exit 1
    fi
done

$SIM $SIM_TOP four_state_tb "$@" > "$log" 2>&1
status=$?
grep -E '^(unknown|error|func reset|after shift)' "$log" | head -30

last=$(grep -E 'FOUR-STATE (PASS|FAIL)' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "FOUR-STATE PASS" ]; then
    [ -n "$last" ] || { echo "no verdict in $log, exit $status"; tail -5 "$log"; }
    verdict FAIL
    exit 1
fi
verdict PASS
