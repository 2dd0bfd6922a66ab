#!/bin/bash
# usage: survivor_logs.sh MUTANTS_DIR DESIGN_JSON [MUTANT...]
# Runs every bench run of DESIGN_JSON on the sign-off's mutant build in MUTANTS_DIR, once without a
# mutant and once with each surviving mutant (or each MUTANT given), with the port trace on, and
# compares the logs line by line. Fails when a log differs, or when anything cannot be run or read.
set -u
mutants_dir=${1:-}
design=${2:-}
shift 2 2>/dev/null
bench=$mutants_dir/bench0/obj/bench
out=$mutants_dir/survivor_logs

fail() {
    echo "$1"
    echo "survivor logs: FAIL"
    exit 1
}

for file in "$mutants_dir/mutants.csv" "$bench" "$design"; do
    [ -e "$file" ] || fail "missing $file"
done

mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
[ ${#runs[@]} -gt 0 ] && [ -n "$period" ] || fail "no bench runs in $design"

if [ $# -gt 0 ]; then
    numbers=("$@")
else
    mapfile -t numbers < <(python3 -c "
import csv, sys
for row in csv.DictReader(open(sys.argv[1])):
    if row['verdict'] == 'survived':
        print(row['number'])
" "$mutants_dir/mutants.csv")
fi
[ ${#numbers[@]} -gt 0 ] || fail "no survivors listed in $mutants_dir/mutants.csv"

rm -rf "$out"
mkdir -p "$out"

# one log per run and mutant; 'none' is the design as written
run_bench() {
    local number=$1 args=$2 log=$3
    local select=()
    [ "$number" = none ] || select=(+signoff_mutant=$number)
    # shellcheck disable=SC2086
    timeout 120 "$bench" +verilator+seed+1 +verilator+rand+reset+1 $args +period_ns=$period +trace "${select[@]}" > "$log" 2>&1
}

differ=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    reference=$out/none.$name.log
    run_bench none "$run" "$reference"
    last=$(grep -E '^BENCH (PASS|FAIL)' "$reference" | tail -1)
    [ "$last" = "BENCH PASS" ] || fail "$name: the design as written does not pass ($reference)"
    traced=$(grep -c '^TRACE' "$reference")
    [ "$traced" -gt 0 ] || fail "$name: no port trace in $reference"

    for number in "${numbers[@]}"; do
        log=$out/$number.$name.log
        run_bench "$number" "$run" "$log"
        # the simulator's own closing lines carry the wall time
        if diff -q <(grep -v '^- ' "$reference") <(grep -v '^- ' "$log") > /dev/null; then
            echo "mutant $number, $name: identical ($traced trace lines)"
        else
            changed=$(diff <(grep -v '^- ' "$reference") <(grep -v '^- ' "$log") | grep -c '^[<>] TRACE')
            first=$(diff <(grep -v '^- ' "$reference") <(grep -v '^- ' "$log") | grep -m1 '^[<>]')
            echo "mutant $number, $name: differs, $changed trace lines; first: $first"
            differ=1
        fi
    done
done

if [ $differ -ne 0 ]; then
    echo "survivor logs: FAIL"
    exit 1
fi
echo "survivor logs: PASS (${#numbers[@]} mutants, ${#runs[@]} runs, every log identical)"
