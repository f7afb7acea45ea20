#!/bin/bash
# Sign-off run of engineering change 1

set -u -o pipefail
cd "$(dirname "$0")/.."

BUILD=build
ECO=$BUILD/eco1
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
SIGNOFF_KEEP_BUILD=${SIGNOFF_KEEP_BUILD:-0}

# Thread counts, fixed so that release 1.0's layouts repeat
PLACE_THREADS=8
SIGNOFF_JOBS=8

LOG=$ECO/release
passed=0
failed=0
failures=""
declare -A verdict

# Start from an empty build folder
# The change's run rebuilds release 1.0 from committed files, so an earlier build is refused unless kept on purpose.
if [ -d "$BUILD" ] && [ -n "$(ls -A "$BUILD" 2>/dev/null)" ]; then
    if [ "$SIGNOFF_KEEP_BUILD" != 1 ]; then
        echo "signoff-eco1: $BUILD/ is not empty; empty it or run from a fresh clone (SIGNOFF_KEEP_BUILD=1 reuses it)"
        exit 2
    fi
    echo "signoff-eco1: note, reusing $BUILD/: stages whose inputs are unchanged are not rebuilt"
fi
mkdir -p "$LOG"
echo "signoff-eco1: commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes'), flags '${SIGNOFF_FLAGS}'"

source scripts/signoff_steps.sh

# Rebuild release 1.0 to GDS and see its routed layouts repeat byte for byte
step commands - make --no-print-directory check-commands
step kit commands make --no-print-directory kit
step layout-part kit make --no-print-directory finish-part routed-views-part PLACE_THREADS=$PLACE_THREADS
step layout-top layout-part make --no-print-directory finish-top PLACE_THREADS=$PLACE_THREADS
step release-defs layout-top sha256sum -c eco/eco1/release-1.0.sha256

# Apply the patches, synthesize the patched RTL and change the routed top
step sources - make --no-print-directory eco1-src
step synthesis sources make --no-print-directory eco1-synth
step eco-layout layout-top make --no-print-directory eco1-layout eco1-tree
step eco-timing eco-layout make --no-print-directory eco1-time
step pictures eco-layout make --no-print-directory image-route-part image-eco1-top image-eco1-close

# Sign off the partition, then the changed top, which reads the partition's run
step signoff-part layout-part signoff_level cpe_part
step signoff-top eco-layout signoff_level cpe_top_eco1

# Run the project's own checks on the changed layout and the patched RTL
step bench-release sources make --no-print-directory eco1-bench-selftest
step gate-sim eco-layout make --no-print-directory eco1-gate-sim eco1-gate-selftest
step equivalence eco-layout make --no-print-directory eco1-equivalence eco1-equivalence-selftest eco1-equivalence-release
step flat-timing eco-layout make --no-print-directory flat-timing BUILD=$ECO/tree
step scan eco-layout make --no-print-directory scan-sim SCAN_NETLIST_cpe_top=$ECO/cpe_top/cpe_top_eco1.v \
    SCAN_WORK=$ECO/scansim
step reset-xcheck sources make --no-print-directory eco1-reset-xcheck
step ir-sum signoff-top python3 scripts/check_ir_sum.py --part "$BUILD/signoff/cpe_part/report.json" \
    --top "$BUILD/signoff/cpe_top_eco1/report.json"
step census eco-layout make --no-print-directory census-eco1
step floorplan eco-layout python3 scripts/check_floorplan.py --level cpe_top --def "$ECO/cpe_top/cpe_top_eco1.def" \
    --lef "$BUILD/kit/asap7/lef" "$BUILD/cpe_part/routed/cpe_part.lef" --flow flow/cpe_top
step route eco-layout make --no-print-directory check-route-eco1

# Print each level's verdict and the count
for level in cpe_part cpe_top_eco1; do
    result=$(grep -o 'SIGNOFF [A-Z]*' "$LOG/signoff-$level.out" 2>/dev/null | tail -1)
    echo "$level: ${result:-SIGNOFF not run}"
done
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
