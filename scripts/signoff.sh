#!/bin/bash
# Release run of every level

set -u -o pipefail
cd "$(dirname "$0")/.."

BUILD=build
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

# Start from an empty build folder
# A release is rebuilt from committed files only, so an earlier build is refused unless kept on purpose.
if [ -d "$BUILD" ] && [ -n "$(ls -A "$BUILD" 2>/dev/null)" ]; then
    if [ "$SIGNOFF_KEEP_BUILD" != 1 ]; then
        echo "signoff: $BUILD/ is not empty; empty it or run from a fresh clone (SIGNOFF_KEEP_BUILD=1 reuses it, and the run is then no release run)"
        exit 2
    fi
    echo "signoff: note, reusing $BUILD/: stages whose inputs are unchanged are not rebuilt"
fi
mkdir -p "$LOG"
echo "signoff: commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes'), flags '${SIGNOFF_FLAGS}'"

source scripts/signoff_steps.sh

# Rebuild every level to GDS, the ECO stage included
step commands - make --no-print-directory check-commands
step kit commands make --no-print-directory kit
step layout-part kit make --no-print-directory finish-part routed-views-part PLACE_THREADS=$PLACE_THREADS
step layout-top layout-part make --no-print-directory finish-top PLACE_THREADS=$PLACE_THREADS
step bump-points layout-top cmp "$BUILD/cpe_top/power_sources.toml" signoff/cpe_top.power.toml
step pictures layout-top make --no-print-directory image-route-part image-route-top

# Sign off the partition, then the top, which reads the partition's run
step signoff-part layout-part signoff_level cpe_part
step signoff-top layout-top signoff_level cpe_top

# Run the project's own checks on the same layouts
step flat-timing layout-top make --no-print-directory flat-timing
step scan layout-top make --no-print-directory scan-sim
step reset-xcheck - make --no-print-directory reset-xcheck
step ir-sum signoff-top make --no-print-directory check-ir-sum SIGNOFF_OUT="$BUILD/signoff"
step census layout-top make --no-print-directory census census-report
step floorplan layout-top make --no-print-directory check-floorplan
step route layout-top make --no-print-directory check-route

# Print each level's verdict and the count
for level in cpe_part cpe_top; do
    result=$(grep -o 'SIGNOFF [A-Z]*' "$LOG/signoff-$level.out" 2>/dev/null | tail -1)
    echo "$level: ${result:-SIGNOFF not run}"
done
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
