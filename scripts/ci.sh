#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=""

# Run one named step and count its verdict
step() {
    local name=$1
    shift
    local log="$OUT/$name.log"
    local start=$(date +%s)
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        echo "   pass ($(( $(date +%s) - start )) s)"
        passed=$((passed + 1))
    else
        echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

# Check that the required commands exist
make --no-print-directory check-commands || exit 1

# Model, testbench, coverage and mutants on the RTL
step model-test make model-test
step function-top signoff run signoff/cpe_top.toml --only lock,design,bench,coverage,mutants --out "$OUT/function-top" -j "$THREADS"
step function-part signoff run signoff/cpe_part.toml --only lock,design,bench,coverage,mutants --out "$OUT/function-part" -j "$THREADS"

# Layout at full size through detailed routing, fill and GDS at every level
step flow-part make finish-part routed-views-part PLACE_THREADS="$THREADS"
step flow-top make finish-top PLACE_THREADS="$THREADS"
step bump-points cmp build/cpe_top/power_sources.toml signoff/cpe_top.power.toml

# Sign-off's layout checks on each routed level: constraints that match nothing, unconstrained endpoints,
# slack, illegal macros, unconnected supplies, opens and router violations, unless signoff/pending lists them
LAYOUT_CHECKS=sdc,constrained,exceptions,slack,electrical,clocks,placement,macros,grid,routing
step layout-part signoff run signoff/cpe_part.toml --only "$LAYOUT_CHECKS" --out "$OUT/layout-part" -j "$THREADS"
step layout-top signoff run signoff/cpe_top.toml --only "$LAYOUT_CHECKS" --out "$OUT/layout-top" -j "$THREADS"

# Project checks on the routed levels
step route make check-route
step census make census
step floorplan make check-floorplan
step selftest make check-selftest
step scan make scan-sim scan-sim-selftest
step flat-timing make flat-timing flat-timing-selftest
step reset-xcheck make reset-xcheck reset-xcheck-selftest
step early make early
step equivalence make equivalence EQ_WALL=900

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
