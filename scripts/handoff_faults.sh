#!/usr/bin/env bash
# usage: scripts/handoff_faults.sh OUT
# A case counts only when its check exits 1 with the message that names the fault, so a crash is not
# taken for a caught fault. The good inputs run too, to catch a check that always fails.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/checks/handoff-faults}
cases=tests/cases
rm -rf "$out"
mkdir -p "$out"
failed=0

expect() {
    local name=$1 outcome=$2 message=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ "$outcome" = pass ] && [ $status -eq 0 ]; then
        echo "as expected  $name passes"
    elif [ "$outcome" = fail ] && [ $status -eq 1 ] && grep -q -- "$message" "$out/$name.log"; then
        echo "as expected  $name fails: $(grep -m1 -- "$message" "$out/$name.log")"
    else
        echo "UNEXPECTED   $name exits $status, expected to $outcome with '$message'"
        sed 's/^/    /' "$out/$name.log" | tail -5
        failed=1
    fi
}

# pin order
pins="tclsh scripts/check_pin_order.tcl"
expect pins-good pass "" $pins $cases/pin_order.pins $cases/pin_order.def south:M5 west:M4
expect pins-swapped fail "list_data\[0\] at 8.416 um does not follow list_data\[1\]" \
    $pins $cases/pin_order_swapped.pins $cases/pin_order.def south:M5 west:M4
expect pins-layer fail "list_valid is on M5, not M6" $pins $cases/pin_order.pins $cases/pin_order.def south:M6 west:M4

# clock report
expect clock-good pass "" tclsh scripts/clock_limits.tcl $cases/clock_met.figures
expect clock-copies fail "port_registers latency differs by 20.0 ps" tclsh scripts/clock_limits.tcl $cases/clock_copies_20ps.figures
expect clock-hold fail "cross-level hold at FF" tclsh scripts/clock_limits.tcl $cases/clock_crossing_hold.figures
expect clock-missing fail "no figures file" tclsh scripts/clock_limits.tcl $out/none.figures

# manifest
handoff() {
    rm -rf "$out/$1"
    cp -r $cases/handoff "$out/$1"
}
table=mcs_unpack/budget/partition_budget.rst

handoff good
expect handoff-good pass "" tclsh scripts/check_handoff.tcl $out/good -doc $out/good/$table $cases/handoff/$table

handoff missing
rm "$out/missing/mcs_unpack/mcs_unpack.lef"
expect handoff-missing fail "mcs_unpack/mcs_unpack.lef is missing" tclsh scripts/check_handoff.tcl $out/missing

handoff changed
echo "wire stale;" >> "$out/changed/mcs_top/mcs_top.v"
expect handoff-changed fail "mcs_top/mcs_top.v has changed" tclsh scripts/check_handoff.tcl $out/changed

handoff other-lef
cp $cases/handoff_other_lef.manifest "$out/other-lef/manifest.txt"
expect handoff-stale fail "not the file that the routed record read" tclsh scripts/check_handoff.tcl $out/other-lef

handoff unrecorded
grep -v '^link routed' $cases/handoff/manifest.txt > "$out/unrecorded/manifest.txt"
expect handoff-unrecorded fail "the routed record does not name its source" tclsh scripts/check_handoff.tcl $out/unrecorded

handoff table
expect handoff-table fail "differs from" tclsh scripts/check_handoff.tcl $out/table -doc $out/table/$table $cases/partition_budget_stale.rst

# budget views of the stand-in partition, written from each grade's partition constraints, against a
# budget SDC of the 1.2 GHz grade
budget=$cases/budget
tclsh flow/mcs_top/budget_lib.tcl $budget/partition.v constraints/mcs_unpack_1200.func.sdc SS $out/budget_1200_SS.lib
tclsh flow/mcs_top/budget_lib.tcl $budget/partition.v constraints/mcs_unpack.func.sdc SS $out/budget_stale_SS.lib
expect budget-good pass "" tclsh scripts/check_handoff.tcl $out/good -budget $budget/partition.budget.func.sdc \
    $out/budget_1200_SS.lib
expect budget-stale fail "cmd_data has 375.0 ps for the partition, the budget SDC 333.3 ps" tclsh scripts/check_handoff.tcl \
    $out/good -budget $budget/partition.budget.func.sdc $out/budget_stale_SS.lib

if [ $failed -ne 0 ]; then
    echo "hand-off faults: a check did not fail as expected"
    exit 1
fi
echo "hand-off faults: every check failed on its bad input"
