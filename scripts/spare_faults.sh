#!/usr/bin/env bash
# usage: scripts/spare_faults.sh OUT PARTITION_DB TOP_DB
# PNR names the layout tool. Broken copies of the routed layouts are written into OUT, and a case counts
# only when the floorplan check exits 1 with the line that names its fault, so a crash is not taken for a
# caught fault. The unbroken layouts run too, to catch a check that always fails.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ] || [ -z "${PNR:-}" ]; then
    sed -n 2p "$0"
    echo "spare faults: PNR and three arguments are needed"
    exit 1
fi
out=$1
partition_db=$2
top_db=$3
rm -rf "$out"
mkdir -p "$out"
failed=0

# a database is checked as the stage named by its file, in its own folder, with its level's settings
check() {
    local block=$1 db=$2 level
    case $block in
        mcs_unpack) level=${UNPACK_LEVEL:-$block} ;;
        *) level=${TOP_LEVEL:-$block} ;;
    esac
    BLOCK=$block LEVEL=$level BUILD_DIR=$(dirname "$db") STAGE=$(basename "$db" .odb) $PNR scripts/check_floorplan.tcl
}

expect() {
    local name=$1 outcome=$2 message=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ "$outcome" = pass ] && [ $status -eq 0 ]; then
        echo "as expected  $name passes"
    elif [ "$outcome" = fail ] && [ $status -eq 1 ] && grep -q -F -- "$message" "$out/$name.log"; then
        echo "as expected  $name fails: $(grep -m1 -F -- "$message" "$out/$name.log")"
    else
        echo "UNEXPECTED   $name exits $status, expected to $outcome${message:+ with '$message'}"
        grep -e '^FAIL' -e '^Error' -e '^\[ERROR' "$out/$name.log" | sed 's/^/    /' | head -5
        failed=1
    fi
}

# a copy of a database with one fault
cat > "$out/break.tcl" <<'EOF'
read_db $::env(IN)
set block [ord::get_db_block]
set inst [$block findInst $::env(CELL)]
if {$inst eq "NULL"} { error "no instance $::env(CELL) in $::env(IN)" }
# the database refuses to edit a don't-touch cell or net, so the marks are lifted for the edit and put back
set marked {}
foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend marked $net
    }
}
$inst setDoNotTouch 0
switch $::env(FAULT) {
    open {
        [$inst findITerm $::env(PIN)] disconnect
        $inst setDoNotTouch 1
    }
    remove { odb::dbInst_destroy $inst }
}
foreach net $marked { $net setDoNotTouch 1 }
write_db $::env(OUT)
EOF

broken() {
    local name=$1 in=$2 fault=$3 cell=$4 pin=${5:-}
    mkdir -p "$out/$name"
    if ! IN=$in OUT=$out/$name/$(basename "$in") FAULT=$fault CELL=$cell PIN=$pin $PNR "$out/break.tcl" \
        > "$out/$name.break.log" 2>&1; then
        echo "UNEXPECTED   $name: could not write the broken copy (see $out/$name.break.log)"
        failed=1
    fi
}

expect partition-good pass "" check mcs_unpack "$partition_db"
expect top-good pass "" check mcs_top "$top_db"

broken open-input "$partition_db" open spare_05_nand2_1 B
expect open-input fail "FAIL spare inputs on their group's tie net: 1 of" \
    check mcs_unpack "$out/open-input/$(basename "$partition_db")"
grep -q -F "spare_05_nand2_1/B open" "$out/open-input.log" || { echo "UNEXPECTED   open-input names another pin"; failed=1; }

broken missing-tie "$top_db" remove 'u_rev.g_bit[3].u_tie_lo'
expect missing-tie fail "FAIL revision tie pairs in one row and abutting: 7 of 8 (u_rev.g_bit[3].u_tie_lo missing)" \
    check mcs_top "$out/missing-tie/$(basename "$top_db")"

if [ $failed -ne 0 ]; then
    echo "spare faults: a check did not behave as expected"
    exit 1
fi
echo "spare faults: the check failed on each broken layout and passed on both unbroken ones"
