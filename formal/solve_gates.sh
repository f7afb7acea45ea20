#!/bin/bash
# Formal check of the solve's clock gates

set -u -o pipefail

# Read the sources and settings
solve=$1
work=$2
MODE=${MODE:-prove}
DEPTH=${DEPTH:-4}
SBY=${SBY:-sby}
YOSYS=${YOSYS:-yosys}

# Report a failure and stop
fail() {
    echo "solve-gates: FAIL, $*"
    exit 1
}

# Check the tools and the source
for command in "$SBY" "$YOSYS"; do
    command -v "$command" > /dev/null || fail "$command is not installed"
done
[ -f "$solve" ] || fail "no solve source $solve"

# Resolve the working folder
here=$(realpath "$(dirname "$0")")
rtl=$(realpath "$here/../rtl")
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
echo "solve-gates: working in $work, solve from $solve"

# Write the open copy of the solve under its own name
{
    echo '`define CPE_PROOF_GATES_OPEN'
    sed 's/^module top_solve$/module top_solve_open/' "$solve"
    echo '`undef CPE_PROOF_GATES_OPEN'
} > "$work/top_solve_open.sv"
[ "$(grep -c '^module top_solve_open$' "$work/top_solve_open.sv")" -eq 1 ] || fail "no module top_solve in $solve"

# Write the job
# Keep multiclock on: without it every register steps on one implied clock, the gates are ignored and any enable
# passes. Four steps, two clock cycles, carry the induction, as the properties name every register of both copies.
sources=("$rtl/cpe_pkg.sv" "$rtl/clock_gate.sv" "$rtl/const_mult.sv" "$rtl/fast_loop.sv" "$(realpath "$solve")"
    "$work/top_solve_open.sv" "$here/icg.sv" "$here/solve_gates.sv")
{
    echo "[options]"
    echo "mode $MODE"
    echo "depth $DEPTH"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang -D CPE_GATED_CLOCKS --top solve_gates ${sources[*]##*/}"
    echo "prep -top solve_gates"
    echo "memory_map"
    echo
    echo "[files]"
    printf '%s\n' "${sources[@]}"
} > "$work/solve_gates.sby"

# Run the check
echo "solve-gates: running $MODE to depth $DEPTH"
start=$(date +%s)
(cd "$work" && "$SBY" -f solve_gates.sby) > "$work/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'summary|Assert failed|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /solve-gates: /'

# Pass on a proof alone
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/sby.log"; then
    echo "solve-gates: PASS in $seconds s"
    exit 0
fi
if grep -q 'DONE (FAIL' "$work/sby.log"; then
    fail "a property fails (exit $status after $seconds s), see $work/sby.log"
fi
fail "no proof (exit $status after $seconds s), see $work/sby.log"
