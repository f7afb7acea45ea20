#!/bin/bash
# Sign-off run of engineering change 2

set -u -o pipefail
cd "$(dirname "$0")/.."

BUILD=build
ECO=$BUILD/eco2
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
# The change's run rebuilds release 1.0 and change 1 from committed files, so an earlier build is refused unless
# kept on purpose.
if [ -d "$BUILD" ] && [ -n "$(ls -A "$BUILD" 2>/dev/null)" ]; then
    if [ "$SIGNOFF_KEEP_BUILD" != 1 ]; then
        echo "signoff-eco2: $BUILD/ is not empty; empty it or run from a fresh clone (SIGNOFF_KEEP_BUILD=1 reuses it)"
        exit 2
    fi
    echo "signoff-eco2: note, reusing $BUILD/: stages whose inputs are unchanged are not rebuilt"
fi
mkdir -p "$LOG"
echo "signoff-eco2: commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes'), flags '${SIGNOFF_FLAGS}'"

source scripts/signoff_steps.sh

# Rebuild release 1.0 to GDS and see its routed layouts repeat byte for byte
step commands - make --no-print-directory check-commands
step kit commands make --no-print-directory kit
step layout-part kit make --no-print-directory finish-part routed-views-part PLACE_THREADS=$PLACE_THREADS
step layout-top layout-part make --no-print-directory finish-top PLACE_THREADS=$PLACE_THREADS
step release-defs layout-top sha256sum -c eco/eco1/release-1.0.sha256

# Apply the patches and synthesize the patched RTL, then change 1 on the routed top, which repeats release 1.1's
step sources - make --no-print-directory eco1-src
step synthesis sources make --no-print-directory eco1-synth
step eco1-layout layout-top make --no-print-directory eco1-layout eco1-tree
step release-1.1-def eco1-layout sha256sum -c eco/eco1/release-1.1.sha256

# Change 2 on the top of change 1
step eco2-layout eco1-layout make --no-print-directory eco2-layout eco2-tree
step eco2-timing eco2-layout make --no-print-directory eco2-time
step pictures eco2-layout make --no-print-directory image-route-part image-eco1-top image-eco1-close \
    ECO1_IMAGE_DEF=$ECO/cpe_top/cpe_top_eco2.def ECO1_IMAGE_NETS=$ECO/cpe_top/eco_nets.txt \
    ECO1_PICTURES=$ECO/pictures ECO1_IMAGE_NAME=cpe_top_eco2

# Sign off the partition, then the changed top, which reads the partition's run
step signoff-part layout-part signoff_level cpe_part
step signoff-top eco2-layout signoff_level cpe_top_eco2

# Run the project's own checks on the changed layout and the patched RTL
step bench sources make --no-print-directory eco1-sim eco1-bench-selftest
step gate-sim eco2-layout make --no-print-directory eco2-gate-sim eco2-gate-selftest eco1-gate-selftest
step equivalence eco2-layout make --no-print-directory eco2-equivalence eco2-equivalence-selftest \
    eco1-equivalence-selftest
# Sign-off's design, bench and gate-level checks on settle_first_block, which its designs cannot list beside their
# twelve runs
step settle eco2-layout make --no-print-directory signoff-settle
step flat-timing eco2-layout make --no-print-directory flat-timing BUILD=$ECO/tree
step scan eco2-layout make --no-print-directory scan-sim SCAN_NETLIST_cpe_top=$ECO/cpe_top/cpe_top_eco2.v \
    SCAN_WORK=$ECO/scansim
step reset-xcheck sources make --no-print-directory eco1-reset-xcheck
step ir-sum signoff-top python3 scripts/check_ir_sum.py --part "$BUILD/signoff/cpe_part/report.json" \
    --top "$BUILD/signoff/cpe_top_eco2/report.json"
step census eco2-layout make --no-print-directory census-eco2
step floorplan eco2-layout python3 scripts/check_floorplan.py --level cpe_top --def "$ECO/cpe_top/cpe_top_eco2.def" \
    --lef "$BUILD/kit/asap7/lef" "$BUILD/cpe_part/routed/cpe_part.lef" --flow flow/cpe_top
step route eco2-layout make --no-print-directory check-route-eco1 check-route-eco2

# Print each level's verdict and the count
for level in cpe_part cpe_top_eco2; do
    result=$(grep -o 'SIGNOFF [A-Z]*' "$LOG/signoff-$level.out" 2>/dev/null | tail -1)
    echo "$level: ${result:-SIGNOFF not run}"
done
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
