#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

# Thread budget
# The layout runs at 8 threads, as in the release run, so that its databases repeat exactly. The function
# checks take 7 cores beside it, and sign-off's layout checks share what the layout leaves.
LAYOUT_THREADS=8
OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT/status"
began=$(date +%s)

# Run one named step, print its line and keep its verdict
step() {
    local name=$1
    shift
    local log="$OUT/$name.log" start=$(date +%s)
    echo "$(date +%H:%M:%S) start $name: $*"
    if "$@" > "$log" 2>&1; then
        echo "pass $(( $(date +%s) - start ))" > "$OUT/status/$name"
        echo "$(date +%H:%M:%S) pass  $name ($(( $(date +%s) - start )) s)"
    else
        echo "fail $(( $(date +%s) - start ))" > "$OUT/status/$name"
        {
            echo "$(date +%H:%M:%S) FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log:"
            tail -25 "$log" | sed 's/^/   | /'
        } | cat
    fi
}

# Mark a step as failed because a step it needs failed
skipped() {
    echo "fail 0" > "$OUT/status/$1"
    echo "$(date +%H:%M:%S) FAIL  $1 (not run, $2 failed)"
}

passed_step() {
    grep -q '^pass' "$OUT/status/$1" 2> /dev/null
}

# Check that the required commands exist
make --no-print-directory check-commands || exit 1

# Apply engineering change 1's patches to a copy of the sources once, before the lanes that read it
make --no-print-directory eco1-src || exit 1

# Model, testbench, coverage and mutants on the RTL, and the four-state reset check
function_top() {
    step function-top signoff run signoff/cpe_top.toml --only lock,design,bench,coverage,mutants \
        --out "$OUT/function-top" -j 4
}
function_part() {
    step model-test make model-test
    step function-part signoff run signoff/cpe_part.toml --only lock,design,bench,coverage,mutants \
        --out "$OUT/function-part" -j 3
    step reset-xcheck make reset-xcheck reset-xcheck-selftest reset-edge-selftest
    step eco-bench make eco1-sim eco1-bench-selftest eco1-reset-xcheck
}

# Layout at full size through routing, the ECO stage, fill and GDS at every level, then the checks on it
# Sign-off's layout checks: constraints that match nothing, unconstrained endpoints, slack, illegal macros,
# unconnected supplies, opens and router violations, unless signoff/pending lists them.
LAYOUT_CHECKS=sdc,constrained,exceptions,slack,electrical,clocks,placement,macros,grid,routing
layout() {
    local after_part=()
    step flow-part make finish-part routed-views-part PLACE_THREADS=$LAYOUT_THREADS
    if ! passed_step flow-part; then
        for name in layout-part flow-top bump-points layout-top route census floorplan selftest scan \
                flat-timing early equivalence eco-layout eco-frozen eco-equivalence eco-gate-sim handoff; do
            skipped "$name" flow-part
        done
        return
    fi

    step layout-part signoff run signoff/cpe_part.toml --only "$LAYOUT_CHECKS" --out "$OUT/layout-part" -j 3 &
    after_part+=($!)
    step flow-top make finish-top PLACE_THREADS=$LAYOUT_THREADS
    if ! passed_step flow-top; then
        for name in bump-points layout-top route census floorplan selftest scan flat-timing early equivalence \
                eco-layout eco-frozen eco-equivalence eco-gate-sim handoff; do
            skipped "$name" flow-top
        done
        wait "${after_part[@]}"
        return
    fi

    step layout-top signoff run signoff/cpe_top.toml --only "$LAYOUT_CHECKS" --out "$OUT/layout-top" -j 8 &
    after_part+=($!)

    # Project checks on the routed levels, beside sign-off's
    step bump-points cmp build/cpe_top/power_sources.toml signoff/cpe_top.power.toml
    step route make check-route
    step census make census
    step floorplan make check-floorplan
    step selftest make check-selftest
    step scan make scan-sim scan-sim-selftest
    step flat-timing make flat-timing flat-timing-selftest
    step early make early
    step equivalence make equivalence EQ_WALL=900

    # Engineering change 1 on the routed top, its frozen figures, its proof against the patched RTL and its
    # ctrl_reset run on the changed netlist
    step eco-layout make eco1-tree check-route-eco1
    if passed_step eco-layout; then
        step eco-frozen signoff run signoff/cpe_top_eco1.toml --only frozen --out "$OUT/eco-frozen" -j 1 &
        after_part+=($!)
        step eco-equivalence make eco1-equivalence eco1-equivalence-selftest eco1-equivalence-release EQ_WALL=900
        step eco-gate-sim make eco1-gate-sim eco1-gate-selftest ECO1_GATE_RUNS=test=ctrl_reset
    else
        skipped eco-frozen eco-layout
        skipped eco-equivalence eco-layout
        skipped eco-gate-sim eco-layout
    fi
    step handoff make handoff HANDOFF_THREADS=4
    wait "${after_part[@]}"
}

function_top &
lanes=($!)
function_part &
lanes+=($!)
layout &
lanes+=($!)
wait "${lanes[@]}"

# Count the verdicts, a step without one as failed
STEPS="function-top model-test function-part reset-xcheck eco-bench flow-part layout-part flow-top layout-top bump-points
    route census floorplan selftest scan flat-timing early equivalence eco-layout eco-frozen eco-equivalence eco-gate-sim handoff"
passed=0
failed=0
failures=""
for name in $STEPS; do
    if passed_step "$name"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done
# A step that ran but is not listed above fails too, so that none goes uncounted
for file in "$OUT"/status/*; do
    name=$(basename "$file")
    if ! tr -s " \n" "\n" <<< "$STEPS" | grep -qx -- "$name"; then
        failed=$((failed + 1))
        failures="$failures $name (not counted in STEPS)"
    fi
done
echo "steps and seconds:"
for file in "$OUT"/status/*; do
    printf '   %-14s %s\n' "$(basename "$file")" "$(cat "$file")"
done
echo "$passed passed, $failed failed, $(( ($(date +%s) - began) / 60 )) min"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
