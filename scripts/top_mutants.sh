#!/bin/bash
# usage: top_mutants.sh [MUTATION_LIST [BUILD_DIR]]
# BENCH_SIM holds the simulator command that builds the testbench.
set -u
script=$(readlink -f "$0")
cd "$(dirname "$script")/.."

list=${1:-tests/cases/top_mutations.txt}
build_dir=${2:-build/top-mutants}
design=designs/mcs_top.json
# partition pins for the held-run check, which the sign-off's bench cannot bind
partition_pins=tests/monitor/partition_pins.sv
parallel=4
run_limit=60
start_time=$SECONDS

if [ -z "${BENCH_SIM:-}" ]; then
    echo "BENCH_SIM is not set"
    echo "top mutants: FAIL"
    exit 1
fi

for file in "$list" "$design" "$partition_pins"; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        echo "top mutants: FAIL"
        exit 1
    fi
done

# keep every build and run of this script on four cores
if [ "$(nproc)" -gt $parallel ]; then
    cpus=$(python3 -c "import os; print(','.join(str(c) for c in sorted(os.sched_getaffinity(0))[:$parallel]))")
    exec taskset -c "$cpus" "$script" "$list" "$build_dir"
fi

# bench sources, runs and core period from the design file
read_design() {
    python3 scripts/bench_design.py "$design" "$1"
}

mapfile -t runs < <(read_design runs)
period=$(read_design period)
mapfile -t rtl_globs < <(read_design rtl)
mapfile -t bench_files < <(read_design bench)
bench_top=$(read_design top)
cell_models=(tb/cells/*.v)

if [ ${#runs[@]} -eq 0 ] || [ -z "$period" ]; then
    echo "no bench runs in $design"
    echo "top mutants: FAIL"
    exit 1
fi

# mutation list, three lines a block
files=()
labels=()
originals=()
replacements=()
part=0
while IFS= read -r line || [ -n "$line" ]; do
    line=$(sed -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' <<< "$line")
    if [ -z "$line" ] || [ "${line:0:1}" = "#" ]; then
        if [ $part -ne 0 ]; then
            echo "$list: incomplete block for ${files[-1]}"
            echo "top mutants: FAIL"
            exit 1
        fi
        continue
    fi
    case $part in
        0)
            files+=("${line%% *}")
            labels+=("${line#* }")
            ;;
        1)
            originals+=("$line")
            ;;
        2)
            replacements+=("$line")
            ;;
    esac
    part=$(((part + 1) % 3))
done < "$list"

count=${#files[@]}
if [ $part -ne 0 ] || [ $count -eq 0 ]; then
    echo "$list: no complete mutation blocks"
    echo "top mutants: FAIL"
    exit 1
fi

mkdir -p "$build_dir"
rm -rf "$build_dir/unmutated" "$build_dir"/mutant[0-9][0-9]

# copy of rtl/ with at most one line replaced
make_copy() {
    local dir=$1
    local file=${2:-}
    local original=${3:-}
    local replacement=${4:-}

    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    [ -n "$file" ] || return 0

    case $file in
        rtl/*) ;;
        *)
            echo "$file is not under rtl/"
            return 1
            ;;
    esac
    if [ ! -f "$file" ]; then
        echo "missing $file"
        return 1
    fi

    ORIGINAL="$original" REPLACEMENT="$replacement" awk '
        {
            text = $0
            sub(/^[ \t]+/, "", text)
            sub(/[ \t]+$/, "", text)
        }
        text == ENVIRON["ORIGINAL"] {
            found++
            match($0, /^[ \t]*/)
            $0 = substr($0, 1, RLENGTH) ENVIRON["REPLACEMENT"]
        }
        { print }
        END {
            print found + 0 > "/dev/stderr"
        }' "$file" > "$dir/$file" 2> "$dir/matches"

    if [ "$(cat "$dir/matches")" != 1 ]; then
        echo "$file: original line found $(cat "$dir/matches") times, not once: $original"
        return 1
    fi
    if cmp -s "$file" "$dir/$file"; then
        echo "$file: replacement is the same line: $original"
        return 1
    fi
}

build_bench() {
    local dir=$1
    local sources=()
    local pattern

    for pattern in "${rtl_globs[@]}"; do
        sources+=($dir/$pattern)
    done
    $BENCH_SIM +libext+.v -y macros "${sources[@]}" "${bench_files[@]}" "${cell_models[@]}" $partition_pins \
        --top-module "$bench_top" -Mdir "$dir/obj" > "$dir/build.log" 2>&1
}

# one run: PASS, or why it failed
run_bench() {
    local dir=$1
    local args=$2
    local log=$dir/run.log
    local status
    local last
    local first

    timeout $run_limit "$dir/obj/V$bench_top" $args +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        echo "timed out after $run_limit s"
        return
    fi

    # the simulator closes with its own report, whose lines begin with a dash
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        echo PASS
        return
    fi
    first=$(grep -i -m1 -E 'error|fail' "$log" | cut -c1-80)
    echo "exit $status, ${first:-last line: $last}"
}

# verdict of one mutant in its own folder
check_mutant() {
    local dir=$1
    local args
    local outcome

    if ! build_bench "$dir"; then
        echo "error: build failed, see $dir/build.log" > "$dir/verdict"
        return
    fi

    for args in "${runs[@]}"; do
        outcome=$(run_bench "$dir" "$args")
        if [ "$outcome" != PASS ]; then
            cp "$dir/run.log" "$dir/failed_run.log"
            echo "caught by $args: $outcome" > "$dir/verdict"
            return
        fi
    done
    echo "survived all ${#runs[@]} runs" > "$dir/verdict"
}

# apply every mutation before building any, so that a stale line stops the check at once
for i in "${!files[@]}"; do
    dir=$(printf '%s/mutant%02d' "$build_dir" $((i + 1)))
    if ! make_copy "$dir" "${files[$i]}" "${originals[$i]}" "${replacements[$i]}"; then
        echo "top mutants: FAIL, mutation $((i + 1)) (${labels[$i]}) cannot be applied"
        exit 1
    fi
done

# unmutated copy, every run
base=$build_dir/unmutated
make_copy "$base"
if ! build_bench "$base"; then
    tail -20 "$base/build.log"
    echo "unmutated bench does not build"
    echo "top mutants: FAIL"
    exit 1
fi

base_failed=0
for args in "${runs[@]}"; do
    outcome=$(run_bench "$base" "$args")
    if [ "$outcome" != PASS ]; then
        echo "unmutated $args: $outcome"
        cp "$base/run.log" "$base/$(tr ' ' ',' <<< "$args").log"
        base_failed=1
    fi
done
if [ $base_failed -ne 0 ]; then
    echo "top mutants: FAIL, the unmutated design fails the bench"
    exit 1
fi
echo "unmutated: all ${#runs[@]} runs pass"

# four mutants at a time
for i in "${!files[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
        wait -n
    done
    dir=$(printf '%s/mutant%02d' "$build_dir" $((i + 1)))
    check_mutant "$dir" &
done
wait

caught=0
errors=0
for i in "${!files[@]}"; do
    dir=$(printf '%s/mutant%02d' "$build_dir" $((i + 1)))
    verdict=$(cat "$dir/verdict" 2> /dev/null || echo "error: no verdict")
    case $verdict in
        caught*)
            caught=$((caught + 1))
            state=caught
            ;;
        survived*)
            state=SURVIVED
            ;;
        *)
            errors=$((errors + 1))
            state=ERROR
            ;;
    esac
    printf '%-8s %2d %-24s %-40s %s\n' $state $((i + 1)) "$(basename "${files[$i]}")" "${labels[$i]}" "$verdict"
done

echo "run time $((SECONDS - start_time)) s, $parallel mutants at a time"
echo "top mutants: $caught caught of $count"
[ $caught -eq $count ] && [ $errors -eq 0 ]
