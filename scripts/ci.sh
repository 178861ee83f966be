#!/bin/bash
# Checks of every landing: the sources, the bench, its mutants and its coverage at both levels, the
# unit and model tests, the flow of both levels at full size through detailed routing and the ECO
# stage, the memory paths, equivalence of each level's last netlist with its RTL, scan shift, MBIST and
# Vt share on the routed netlists, the early sign-off of both placed levels, and the floorplan and scan
# targets. Every step runs, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
check() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

# a sign-off run in the background, judged later by its exit code
function_run() {
    local level=$1
    signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage --out build/ci/function_$level -j 3 \
        > build/ci/function_$level.log 2>&1
}

# sources, bench and mutants of both levels, beside the flow
function_run msc_slice &
slice_function=$!
function_run phoebe_msc &
top_function=$!

# unit and reference-model tests, beside the flow
make test > build/ci/unit_tests.log 2>&1 &
unit_tests=$!

# both levels through detailed routing and the ECO stage; the top takes the slice's views after
# its ECO
check flow make eco THREADS=8
check timing make timing-msc_slice timing-phoebe_msc TIMING_STAGE=eco THREADS=8
check memory-paths make memory-paths THREADS=8
check stage-slice make check-stage-msc_slice
check stage-top make check-stage-phoebe_msc
check eco-stage-slice make check-stage-msc_slice CHECK_STAGE=eco
check eco-stage-top make check-stage-phoebe_msc CHECK_STAGE=eco
check route-slice python3 scripts/check_route.py --level msc_slice --stage eco
check route-top python3 scripts/check_route.py --level phoebe_msc --stage eco
check route-bad make test-check-route-bad
check floorplan-slice make check-floorplan-msc_slice
check floorplan-top make check-floorplan-phoebe_msc
check equivalence make equiv EQUIV_STAGE=eco THREADS=4
check gate-level make gate

# constraints and taps of both levels, side by side
make early-msc_slice THREADS=3 > build/ci/early_msc_slice.log 2>&1 &
slice_early=$!
make early-phoebe_msc THREADS=3 > build/ci/early_phoebe_msc.log 2>&1 &
top_early=$!
check early-slice wait $slice_early
check early-top wait $top_early
tail -n 3 build/ci/early_msc_slice.log build/ci/early_phoebe_msc.log

check unit-tests wait $unit_tests
tail -n 5 build/ci/unit_tests.log

check function-slice wait $slice_function
check function-top wait $top_function
tail -n 4 build/ci/function_msc_slice.log build/ci/function_phoebe_msc.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
