#!/bin/bash
# usage: design_stats.sh BUILD_DIR PARTITION_FLOORPLAN_DB PARTITION_DB TOP_DB
# PNR names the layout tool, which runs scripts/design_stats.tcl on one database at a time.
set -u

if [ $# -lt 4 ]; then
    sed -n 2p "$0"
    echo "design-stats FAIL"
    exit 1
fi

build_dir=$1
partition_floorplan=$2
partition_db=$3
top_db=$4
script=$(dirname "$0")/design_stats.tcl
mkdir -p "$build_dir"

utilization_target=53
utilization_tolerance=2
hold_max_pct=10
slvt_max_pct=28
hold_prefix=hold
failures=0

judge() {
    local ok=$1
    shift
    if [ "$ok" = 1 ]; then echo "pass $*"; else echo "FAIL $*"; failures=$((failures + 1)); fi
}

finish() {
    if [ $failures -eq 0 ]; then echo "design-stats PASS"; exit 0; fi
    echo "design-stats FAIL ($failures)"
    exit 1
}

if [ -z "${PNR:-}" ]; then
    judge 0 "PNR is not set"
    finish
fi

# one database per session
measure() {
    local name=$1 db=$2
    local out=$build_dir/design_stats.$name.txt
    if [ ! -f "$db" ]; then
        judge 0 "$name: missing $db"
        return 1
    fi
    if ! DB=$db HOLD_PREFIX=$hold_prefix $PNR "$script" > "$out" 2>&1; then
        judge 0 "$name: could not read $db (see $out)"
        return 1
    fi
    local key
    for key in core_area_um2 cell_count cell_area_um2 synth_cell_area_um2 macro_area_um2 slvt_count hold_area_um2 \
        spare_count spare_area_um2 spare_groups; do
        if ! grep -Eq "^figure $key [0-9]+(\.[0-9]+)?$" "$out"; then
            judge 0 "$name: no figure $key in $out"
            return 1
        fi
    done
}

figure() {
    awk -v key="$2" '$1 == "figure" && $2 == key { print $3 }' "$build_dir/design_stats.$1.txt"
}

# a ratio in percent with one decimal, or empty when the base is zero
percent() {
    awk -v part="$1" -v whole="$2" 'BEGIN { if (whole > 0) printf "%.1f", 100 * part / whole }'
}

within() {
    awk -v value="$1" -v low="$2" -v high="$3" 'BEGIN { print (value != "" && value >= low && value <= high) ? 1 : 0 }'
}

below() {
    awk -v value="$1" -v high="$2" 'BEGIN { print (value != "" && value < high) ? 1 : 0 }'
}

measure floorplan "$partition_floorplan" && floorplan=1 || floorplan=0
measure partition "$partition_db" && partition=1 || partition=0
measure top "$top_db" && top=1 || top=0

# starting utilization of the partition, synthesized cells plus macros over the core
if [ $floorplan = 1 ]; then
    used=$(awk -v a="$(figure floorplan synth_cell_area_um2)" -v b="$(figure floorplan macro_area_um2)" 'BEGIN { print a + b }')
    utilization=$(percent "$used" "$(figure floorplan core_area_um2)")
    judge "$(within "$utilization" $((utilization_target - utilization_tolerance)) $((utilization_target + utilization_tolerance)))" \
        "$(figure floorplan block) starting utilization ${utilization}% ($used of $(figure floorplan core_area_um2) um2), target ${utilization_target}+-${utilization_tolerance}"
fi

# spares apart, then hold buffers and SLVT share over the functional cells of each level
for level in partition top; do
    [ ${!level} = 1 ] || continue
    block=$(figure $level block)
    all_cells=$(awk -v a="$(figure $level cell_area_um2)" -v b="$(figure $level spare_area_um2)" 'BEGIN { printf "%.3f", a + b }')
    echo "$block spares $(figure $level spare_count) cells in $(figure $level spare_groups) groups," \
        "$(figure $level spare_area_um2) um2, $(percent "$(figure $level spare_area_um2)" "$all_cells")% of cell area" \
        "($(figure $level spare_area_um2) of $all_cells um2)"
    hold=$(percent "$(figure $level hold_area_um2)" "$(figure $level cell_area_um2)")
    judge "$(below "$hold" $hold_max_pct)" \
        "$block hold buffers ${hold}% of cell area ($(figure $level hold_count) cells named ${hold_prefix}N, $(figure $level hold_area_um2) of $(figure $level cell_area_um2) um2), limit below ${hold_max_pct}%"
    slvt=$(percent "$(figure $level slvt_count)" "$(figure $level cell_count)")
    judge "$(within "$slvt" 0 $slvt_max_pct)" \
        "$block SLVT ${slvt}% of cells ($(figure $level slvt_count) of $(figure $level cell_count)), limit ${slvt_max_pct}%"
done

# both levels, each partition instance counted
if [ $partition = 1 ] && [ $top = 1 ]; then
    block=$(figure partition block)
    copies=$(figure top macro_masters | tr ',' '\n' | awk -F: -v name="$block" '$1 == name { print $2 }')
    if [ -z "$copies" ]; then
        judge 0 "no instance of $block in $(figure top block)"
    else
        cells=$(awk -v t="$(figure top cell_count)" -v p="$(figure partition cell_count)" -v n="$copies" 'BEGIN { print t + n * p }')
        slvt_cells=$(awk -v t="$(figure top slvt_count)" -v p="$(figure partition slvt_count)" -v n="$copies" 'BEGIN { print t + n * p }')
        slvt=$(percent "$slvt_cells" "$cells")
        judge "$(within "$slvt" 0 $slvt_max_pct)" \
            "both levels SLVT ${slvt}% of cells ($slvt_cells of $cells, $copies copies of $block), limit ${slvt_max_pct}%"
        spares=$(awk -v t="$(figure top spare_count)" -v p="$(figure partition spare_count)" -v n="$copies" 'BEGIN { print t + n * p }')
        spare_area=$(awk -v t="$(figure top spare_area_um2)" -v p="$(figure partition spare_area_um2)" -v n="$copies" \
            'BEGIN { printf "%.3f", t + n * p }')
        all_area=$(awk -v t="$(figure top cell_area_um2)" -v p="$(figure partition cell_area_um2)" -v n="$copies" -v s="$spare_area" \
            'BEGIN { printf "%.3f", t + n * p + s }')
        echo "both levels spares $spares cells, $spare_area um2, $(percent "$spare_area" "$all_area")% of cell area" \
            "($spare_area of $all_area um2, $copies copies of $block)"
    fi
fi

finish
