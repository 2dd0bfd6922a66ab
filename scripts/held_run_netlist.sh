#!/bin/bash
# usage: held_run_netlist.sh BUILD_DIR TOP_NETLIST PARTITION_NETLIST
# Every run of the top's bench on netlists, with the held-run check's partition pins bound into each
# copy of mcs_unpack: the check of each command's send cycle that make bench-held-run makes on the RTL.
# BENCH_SIM builds the bench; BENCH_NETLIST holds its options for a netlist from an unknown start,
# BENCH_START the run-time options of a random start, which take the seed last, and BENCH_ONES those of
# a start from all ones. Each run starts from two random states and from all ones. PLATFORM_DIR names the kit
# and MACRO_MODELS the memories' models. A run passes when its last verdict is BENCH PASS and it prints
# the count of held commands checked, which it does only with the pins of all four partitions bound.
set -u
script=$(readlink -f "$0")
cd "$(dirname "$script")/.."

verdict() {
    echo "held-run netlist: $1"
    [ "$1" = PASS ]
}

if [ $# -ne 3 ]; then
    sed -n 2p "$0"
    verdict FAIL
    exit 1
fi
build_dir=$1
top_netlist=$2
partition_netlist=$3
design=designs/mcs_top.json
partition_pins=tests/monitor/partition_pins.sv
parallel=4
run_limit=300
starts="1 2 ones"

for variable in BENCH_SIM BENCH_NETLIST BENCH_START BENCH_ONES PLATFORM_DIR MACRO_MODELS; do
    if [ -z "${!variable:-}" ]; then
        echo "$variable is not set"
        verdict FAIL
        exit 1
    fi
done
for file in "$top_netlist" "$partition_netlist" "$design" "$partition_pins" $MACRO_MODELS; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        verdict FAIL
        exit 1
    fi
done
mkdir -p "$build_dir"
if ! scripts/cell_models.sh "$build_dir/cells"; then
    verdict FAIL
    exit 1
fi

# bench sources, runs and core period from the design file
read_design() {
    python3 scripts/bench_design.py "$design" "$1"
}
mapfile -t runs < <(read_design runs)
mapfile -t bench_files < <(read_design bench)
period=$(read_design period)
bench_top=$(read_design top)
if [ ${#runs[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ] || [ -z "$period" ] || [ -z "$bench_top" ]; then
    echo "no bench runs, files, period or top in $design"
    verdict FAIL
    exit 1
fi

echo "building the bench on $top_netlist and $partition_netlist"
obj=$build_dir/obj
rm -rf "$obj"
if ! $BENCH_SIM $BENCH_NETLIST "${bench_files[@]}" "$build_dir"/cells/*.v $MACRO_MODELS "$top_netlist" \
        "$partition_netlist" "$partition_pins" --top-module "$bench_top" -Mdir "$obj" \
        > "$build_dir/build.log" 2>&1; then
    tail -20 "$build_dir/build.log"
    echo "the bench did not build on the netlists (see $build_dir/build.log)"
    verdict FAIL
    exit 1
fi

# each run from each start, four at a time
run_one() {
    local run=$1 start=$2
    local start_options=$BENCH_START$start
    if [ "$start" = ones ]; then
        start_options=$BENCH_ONES
    fi
    local name
    name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
    local log=$build_dir/$name,start=$start.log
    # shellcheck disable=SC2086
    timeout $run_limit "$obj/V$bench_top" $run $start_options +period_ns=$period > "$log" 2>&1
    local status=$?
    local last held
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    held=$(grep '^held commands checked' "$log")
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -n "$held" ]; then
        echo "PASS $name start $start: $held"
    else
        echo "FAIL $name start $start: exit $status, ${last:-no verdict}, ${held:-held-run check missing}"
        grep -m 3 -E 'held-run check|Error|error' "$log" | cut -c1-300
    fi
}
rm -f "$build_dir"/*.result
for start in $starts; do
    for run in "${runs[@]}"; do
        while [ "$(jobs -r | wc -l)" -ge $parallel ]; do
            sleep 1
        done
        name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
        run_one "$run" "$start" > "$build_dir/$name,start=$start.result" &
    done
done
wait
cat "$build_dir"/*.result
expected=$(( ${#runs[@]} * $(echo $starts | wc -w) ))
passed=$(cat "$build_dir"/*.result | grep -c '^PASS ')
echo "$passed of $expected runs passed with every command's send cycle checked"
if [ "$passed" -eq "$expected" ]; then
    verdict PASS
else
    verdict FAIL
fi
