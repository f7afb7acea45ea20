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
for command in signoff verilator python3 make; do
    if ! command -v "$command" > /dev/null; then
        echo "missing command: $command"
        exit 1
    fi
done

# Model, testbench, coverage and mutants on the RTL
step model-test make model-test
step function-top signoff run signoff/cpe_top.toml --only lock,design,bench,coverage,mutants --out "$OUT/function-top" -j "$THREADS"
step function-part signoff run signoff/cpe_part.toml --only lock,design,bench --out "$OUT/function-part" -j "$THREADS"

# Layout at full size, as far as the flow goes
step flow-part make place-part views-part finish-part PLACE_THREADS="$THREADS"
step flow-top make place-top PLACE_THREADS="$THREADS"

# Project checks on the placed levels
step route-part make check-route
step census make census
step floorplan make check-floorplan
step floorplan-selftest make check-selftest
step early make early
step equivalence make eqcheck EQ_WALL=900

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
