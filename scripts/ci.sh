#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

# Thread budget
# Every flow step places and routes at 8 threads, as the release runs did, so that its databases repeat exactly.
# The released lane, the 1100 MHz lane and the derivative's lane start their flows together, so for their first
# minutes 24 layout threads and the function checks' 7 share the 15 cores, and each runs slower than it would alone.
# Once the grade's top is routed, its sign-off takes 11 threads (3 for the partition and 4 for each half of the top),
# and the change's steps, the hand-off (4) and the derivative's early checks (3) use the rest.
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

# Apply engineering change 1's patches to each grade's copy of the sources once, before the lanes that read it
make --no-print-directory eco1-src || exit 1
make --no-print-directory GRADE=1100 eco1-src || exit 1
make --no-print-directory GRADE=l2 eco1-src || exit 1

# Model, testbench, coverage and mutants on the RTL, and the four-state reset check
function_top() {
    step function-top signoff run signoff/cpe_top.toml --only lock,design,bench,coverage,mutants \
        --out "$OUT/function-top" -j 4
    # The 1100 MHz grade's RTL with its clock gates: the locked bench at both levels through the top, the
    # four-state reset check, and the equivalence with release 1.2's RTL. The top is compared with the solve's
    # gates held open, and a formal check proves that the gates change nothing that is read (runs/l2-1.rst).
    step function-1100 signoff run signoff/cpe_top_1100.toml --only design,bench --out "$OUT/function-1100" -j 3
    step reset-xcheck-1100 make GRADE=1100 eco1-reset-xcheck
    step bench-1100 make GRADE=1100 eco2-sim
    step equivalence-rtl-1100 make GRADE=1100 equivalence-rtl-part equivalence-rtl-selftest EQ_THREADS=3
    step equivalence-rtl-top-1100 make GRADE=1100 equivalence-rtl-top-open equivalence-rtl-top-open-selftest \
        solve-gates solve-gates-selftest EQ_THREADS=3

    # The two-lane derivative's RTL through its patched bench: sign-off's design and bench checks at the top, its
    # cases against a fresh generation, the model at two lanes, the twelve runs, the patch's selftest and the
    # four-state reset check
    step function-l2 signoff run signoff/cpe_top_l2.toml --only design,bench --out "$OUT/function-l2" -j 3
    step bench-l2 make GRADE=l2 cases-l2-check cases-l2-check-selftest model-test-l2 l2-sim l2-bench-selftest \
        eco1-reset-xcheck

    # The sum gates' own test, which sees the clock inverted at one gate, at both lane counts
    step sum-gate-1100 make GRADE=1100 sum-gate-test sum-gate-selftest
    step sum-gate-l2 make GRADE=l2 sum-gate-test
}
function_part() {
    step model-test make model-test
    step function-part signoff run signoff/cpe_part.toml --only lock,design,bench,coverage,mutants \
        --out "$OUT/function-part" -j 3
    step reset-xcheck make reset-xcheck reset-xcheck-selftest reset-edge-selftest
    step eco-bench make eco1-sim eco1-bench-selftest eco1-reset-xcheck
}

# Released levels through routing, the ECO stage, fill and GDS, then engineering change 1 on the routed top
layout() {
    step flow-part make finish-part routed-views-part PLACE_THREADS=$LAYOUT_THREADS
    if ! passed_step flow-part; then
        for name in flow-top release-defs bump-points route census floorplan selftest eco-layout release-1.1-def \
                eco2-layout release-1.6-def eco-frozen eco-equivalence eco-gate-sim settle handoff; do
            skipped "$name" flow-part
        done
        return
    fi

    step flow-top make finish-top PLACE_THREADS=$LAYOUT_THREADS
    if ! passed_step flow-top; then
        for name in release-defs bump-points route census floorplan selftest eco-layout release-1.1-def eco2-layout \
                release-1.6-def eco-frozen eco-equivalence eco-gate-sim settle handoff; do
            skipped "$name" flow-top
        done
        return
    fi

    # Compare the routed DEFs with release 1.0's
    # Sign-off's layout checks are not run again on these levels, because release 1.0 passed them on the same DEFs.
    step release-defs sha256sum -c eco/eco1/release-1.0.sha256

    # Project checks on the routed levels
    step bump-points cmp build/cpe_top/power_sources.toml signoff/cpe_top.power.toml
    step route make check-route
    step census make census
    step floorplan make check-floorplan
    step selftest make check-selftest

    # Scan, flat timing, the early checks and equivalence run in the 1100 MHz lane only. When release-defs passes,
    # these layouts are the signed-off ones byte for byte, and the checks would repeat the release runs' results.

    # Engineering change 1 on the routed top and its DEF against release 1.1's, then engineering change 2 on that
    # top, its DEF against release 1.6's, its frozen figures, its proof against the patched RTL, its ctrl_reset and
    # settle_first_block runs on the changed netlist and the hand-off views
    step eco-layout make eco1-tree check-route-eco1
    if passed_step eco-layout; then
        step release-1.1-def sha256sum -c eco/eco1/release-1.1.sha256
        step eco2-layout make eco2-tree check-route-eco2
    else
        skipped release-1.1-def eco-layout
        skipped eco2-layout eco-layout
    fi
    if passed_step eco2-layout; then
        step release-1.6-def sha256sum -c runs/release-1.6.sha256
        step eco-frozen signoff run signoff/cpe_top_eco2.toml --only frozen --out "$OUT/eco-frozen" -j 1 &
        step eco-equivalence make eco2-equivalence eco2-equivalence-selftest eco1-equivalence-selftest \
            eco1-equivalence-release EQ_WALL=900
        step eco-gate-sim make eco2-gate-sim eco2-gate-selftest eco1-gate-selftest \
            ECO2_GATE_RUNS="test=ctrl_reset test=settle_first_block"
        step settle make signoff-settle
        step handoff make handoff HANDOFF_THREADS=4
    else
        for name in release-1.6-def eco-frozen eco-equivalence eco-gate-sim settle handoff; do
            skipped "$name" eco2-layout
        done
    fi
    wait
}

# Sign-off's layout checks: constraints that match nothing, unconstrained endpoints, slack, illegal macros,
# unconnected supplies, opens and router violations, unless signoff/pending lists them.
# The routed top's are split into a timing run and a physical run side by side, because as one run at -j 8 they
# took 25 minutes and set CI's length.
TIMING_CHECKS=sdc,constrained,exceptions,slack,electrical,clocks
PHYSICAL_CHECKS=placement,macros,grid,routing
LAYOUT_CHECKS=$TIMING_CHECKS,$PHYSICAL_CHECKS

# 1100 MHz grade in build/g1100, from its own kit, with sign-off's layout checks and the project's checks
layout_1100() {
    step flow-1100-part make GRADE=1100 finish-part routed-views-part PLACE_THREADS=$LAYOUT_THREADS
    if ! passed_step flow-1100-part; then
        for name in layout-1100-part flow-1100-top release-1.7-defs settle-1100 layout-1100-top-timing layout-1100-top-layout \
                bump-points-1100 route-1100 census-1100 floorplan-1100 scan-1100 flat-timing-1100 early-1100 \
                equivalence-1100 power-1100; do
            skipped "$name" flow-1100-part
        done
        return
    fi

    step layout-1100-part signoff run signoff/cpe_part_1100.toml --only "$LAYOUT_CHECKS" \
        --out "$OUT/layout-1100-part" -j 3 &
    step flow-1100-top make GRADE=1100 finish-top eco1-synth PLACE_THREADS=$LAYOUT_THREADS
    if ! passed_step flow-1100-top; then
        for name in release-1.7-defs settle-1100 layout-1100-top-timing layout-1100-top-layout bump-points-1100 route-1100 \
                census-1100 floorplan-1100 scan-1100 flat-timing-1100 early-1100 equivalence-1100 power-1100; do
            skipped "$name" flow-1100-top
        done
        wait
        return
    fi

    # The grade's synthesis and routed DEFs against release 1.7's, whose top before change 2 is release 1.4's
    step release-1.7-defs sha256sum -c runs/release-1.7.sha256
    step settle-1100 make GRADE=1100 signoff-settle &

    step layout-1100-top-timing signoff run signoff/cpe_top_1100.toml --only "$TIMING_CHECKS" \
        --out "$OUT/layout-1100-top-timing" -j 4 &
    step layout-1100-top-layout signoff run signoff/cpe_top_1100.toml --only "$PHYSICAL_CHECKS,frozen" \
        --out "$OUT/layout-1100-top-layout" -j 4 &

    # Project checks on the grade's levels, beside sign-off's
    step bump-points-1100 cmp build/g1100/cpe_top/power_sources.toml signoff/cpe_top_1100.power.toml
    step route-1100 make GRADE=1100 check-route check-route-change
    step census-1100 make GRADE=1100 census
    step floorplan-1100 make GRADE=1100 check-floorplan
    step scan-1100 make GRADE=1100 scan-sim scan-sim-selftest
    step flat-timing-1100 make GRADE=1100 flat-timing flat-timing-selftest
    step early-1100 make GRADE=1100 early
    step equivalence-1100 make GRADE=1100 equivalence EQ_WALL=900
    step power-1100 make GRADE=1100 power-part power-top power-report-selftest clock-insertion clock-insertion-selftest
    wait
}

# Two-lane derivative in build/l2: its flow through GDS at both levels, sign-off's early checks on the placed
# levels, and the project's floorplan, route, census and bump checks
layout_l2() {
    step flow-l2-part make GRADE=l2 finish-part routed-views-part PLACE_THREADS=$LAYOUT_THREADS
    if ! passed_step flow-l2-part; then
        for name in flow-l2-top release-1.8-defs settle-l2 early-l2 bump-points-l2 route-l2 frozen-l2 census-l2 floorplan-l2 \
                scan-l2 flat-timing-l2 clock-insertion-l2; do
            skipped "$name" flow-l2-part
        done
        return
    fi
    step flow-l2-top make GRADE=l2 finish-top eco1-synth PLACE_THREADS=$LAYOUT_THREADS
    if ! passed_step flow-l2-top; then
        for name in release-1.8-defs settle-l2 early-l2 bump-points-l2 route-l2 frozen-l2 census-l2 floorplan-l2 scan-l2 \
                flat-timing-l2 clock-insertion-l2; do
            skipped "$name" flow-l2-top
        done
        return
    fi

    # The derivative's synthesis and routed DEFs against release 1.8's, whose top before change 2 is release 1.5's
    step release-1.8-defs sha256sum -c runs/release-1.8.sha256
    step settle-l2 make GRADE=l2 signoff-settle &

    step early-l2 make GRADE=l2 early THREADS=3
    step bump-points-l2 cmp build/l2/cpe_top/power_sources.toml signoff/cpe_top_l2.power.toml
    step route-l2 make GRADE=l2 check-route check-route-change
    step frozen-l2 signoff run signoff/cpe_top_l2.toml --only frozen --out "$OUT/frozen-l2" -j 1
    step census-l2 make GRADE=l2 census
    step floorplan-l2 make GRADE=l2 check-floorplan check-floorplan-site-selftest
    step scan-l2 make GRADE=l2 scan-sim scan-sim-selftest
    step flat-timing-l2 make GRADE=l2 flat-timing flat-timing-selftest
    step clock-insertion-l2 make GRADE=l2 clock-insertion clock-insertion-selftest
    wait
}

function_top &
lanes=($!)
function_part &
lanes+=($!)
layout &
lanes+=($!)
layout_1100 &
lanes+=($!)
layout_l2 &
lanes+=($!)
wait "${lanes[@]}"

# Count the verdicts, a step without one as failed
STEPS="function-top function-1100 reset-xcheck-1100 bench-1100 equivalence-rtl-1100 function-l2 bench-l2 model-test function-part reset-xcheck eco-bench
    flow-part flow-top release-defs bump-points route census floorplan selftest
    eco-layout release-1.1-def eco2-layout release-1.6-def eco-frozen eco-equivalence eco-gate-sim settle handoff
    flow-1100-part layout-1100-part flow-1100-top layout-1100-top-timing layout-1100-top-layout bump-points-1100
    release-1.7-defs settle-1100 route-1100 census-1100 floorplan-1100 scan-1100 flat-timing-1100 early-1100 equivalence-1100
    power-1100 sum-gate-1100 sum-gate-l2 equivalence-rtl-top-1100
    flow-l2-part flow-l2-top release-1.8-defs settle-l2 early-l2 bump-points-l2 route-l2 frozen-l2 census-l2 floorplan-l2 scan-l2
    flat-timing-l2 clock-insertion-l2"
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
    printf '   %-22s %s\n' "$(basename "$file")" "$(cat "$file")"
done
echo "$passed passed, $failed failed, $(( ($(date +%s) - began) / 60 )) min"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
