#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
jobs=${CI_JOBS:-8}
mkdir -p $out
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > $out/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -25 $out/$name.log
    fi
}

# function at both levels
step function-unpack signoff run signoff/mcs_unpack.toml --only lock,design,bench,coverage,mutants --out $out/function-unpack.signoff -j $jobs
step function-top signoff run signoff/mcs_top.toml --only lock,design,bench,coverage,mutants --out $out/function-top.signoff -j $jobs
step mutants-top make check-top-mutants
step bench-seeds make bench-seeds
step bench-held-run make bench-held-run
step bench-boundary-started make bench-boundary-started

# hand-off checks on their bad inputs
step handoff-faults make check-handoff-faults

# partition through placement, its gate, the floorplan check and equivalence of the placed netlist
step place-unpack make unpack-place THREADS=8
step gate-unpack make unpack-gate THREADS=8
step floorplan-unpack make unpack-check THREADS=8
step equiv-unpack make unpack-equiv UNPACK_EQUIV_NETLIST=build/mcs_unpack/place.v

# constraints and taps at both levels
step top-synth make top-synth THREADS=8
step early-unpack signoff run signoff/mcs_unpack.toml --early build/mcs_unpack/place.def --out $out/early-unpack.signoff
step early-top signoff run signoff/mcs_top.toml --early build/mcs_top/synth/mcs_top.v --out $out/early-top.signoff

# the 1.2 GHz grade: its partition through placement with the gate, the floorplan check and equivalence
# with SLVT cells, and early sign-off of both of its levels; its bench runs only in its sign-off
step place-unpack-1200 make GRADE=1200 unpack-place THREADS=8
step gate-unpack-1200 make GRADE=1200 unpack-gate THREADS=8
step floorplan-unpack-1200 make GRADE=1200 unpack-check THREADS=8
step equiv-unpack-1200 make GRADE=1200 unpack-equiv UNPACK_EQUIV_NETLIST=build/mcs_unpack_1200/place.v
step top-synth-1200 make GRADE=1200 top-synth THREADS=8
step early-unpack-1200 signoff run signoff/mcs_unpack_1200.toml --early build/mcs_unpack_1200/place.def --out $out/early-unpack-1200.signoff
step early-top-1200 signoff run signoff/mcs_top_1200.toml --early build/mcs_top_1200/synth/mcs_top.v --out $out/early-top-1200.signoff

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
