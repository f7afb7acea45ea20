#!/bin/bash
# Sign-off run of the two-lane derivative

set -u -o pipefail
cd "$(dirname "$0")/.."

BUILD=build/l2
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
SIGNOFF_KEEP_BUILD=${SIGNOFF_KEEP_BUILD:-0}

# Thread counts, fixed so that the layouts repeat those of CI
PLACE_THREADS=8
SIGNOFF_JOBS=8

LOG=$BUILD/release
passed=0
failed=0
failures=""
declare -A verdict

# Start from an empty build folder for the derivative
# The derivative is rebuilt from committed files only, so an earlier build is refused unless kept on purpose.
if [ -d "$BUILD" ] && [ -n "$(ls -A "$BUILD" 2>/dev/null)" ]; then
    if [ "$SIGNOFF_KEEP_BUILD" != 1 ]; then
        echo "signoff-l2: $BUILD/ is not empty; empty it or run from a fresh clone (SIGNOFF_KEEP_BUILD=1 reuses it, and the run is then no release run)"
        exit 2
    fi
    echo "signoff-l2: note, reusing $BUILD/: stages whose inputs are unchanged are not rebuilt"
fi
mkdir -p "$LOG"
echo "signoff-l2: commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes'), flags '${SIGNOFF_FLAGS}'"

source scripts/signoff_steps.sh

grade() {
    make --no-print-directory GRADE=l2 "$@"
}

# Build both levels of the derivative to GDS, the ECO stage included
step commands - make --no-print-directory check-commands
step kit commands grade kit
step sources - grade eco1-src
step layout-part kit grade finish-part routed-views-part PLACE_THREADS=$PLACE_THREADS
step layout-top layout-part grade finish-top PLACE_THREADS=$PLACE_THREADS
step release-1.5-base layout-top bash -c \
    "sed 's|cpe_top/8_finish.def|cpe_top/base/8_finish.def|' runs/release-1.5.sha256 | sha256sum -c"
step synthesis sources grade eco1-synth
step change layout-top grade check-route-change
step bump-points layout-top cmp "$BUILD/cpe_top/power_sources.toml" signoff/cpe_top_l2.power.toml
step pictures layout-top grade image-route-part image-route-top image-small-top

# Sign off the partition, then the top, which reads the partition's run
step signoff-part layout-part signoff_level cpe_part_l2
step signoff-top layout-top signoff_level cpe_top_l2

# Run the project's own checks on the same layouts
step flat-timing layout-top grade flat-timing
step equivalence change grade eco2-equivalence eco2-equivalence-selftest
step gate-sim change grade eco2-gate-sim eco2-gate-selftest ECO2_GATE_RUNS="test=ctrl_reset test=settle_first_block"
# Sign-off's design, bench and gate-level checks on settle_first_block, which its designs cannot list beside their
# twelve runs
step settle change grade signoff-settle
step bench sources grade l2-sim
step scan layout-top grade scan-sim
step reset-xcheck sources grade eco1-reset-xcheck
# The IR sum and the breakdown read sign-off's ir and power figures, which a run writes whatever its verdict, so
# they need only the layouts; a run that wrote no such figures fails them.
step ir-sum layout-top grade check-ir-sum SIGNOFF_OUT=build/signoff
step census layout-top grade census census-report
step floorplan layout-top grade check-floorplan check-floorplan-site-selftest
step route layout-top grade check-route
step power-reports layout-top grade power-part power-top power-report-selftest
step clock-insertion layout-top grade clock-insertion clock-insertion-selftest
step sum-gate sources grade sum-gate-test
step power-breakdown layout-top grade power-breakdown power-breakdown-selftest BREAKDOWN_BEFORE=runs/breakdown-1.4

# Print each level's verdict and the count
for level in cpe_part_l2 cpe_top_l2; do
    result=$(grep -o 'SIGNOFF [A-Z]*' "$LOG/signoff-$level.out" 2>/dev/null | tail -1)
    echo "$level: ${result:-SIGNOFF not run}"
done
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
