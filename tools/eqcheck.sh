#!/bin/bash
# Equivalence of one level against the RTL

set -u -o pipefail

# Read the level and settings
level=$1
build=$2
: "${KIT_DIR:?}" "${RTL:?}" "${CLOCKS:?}"
BLACKBOXES=${BLACKBOXES:-}
EQ_THREADS=${EQ_THREADS:-6}
EQ_WALL=${EQ_WALL:-1800}
LAYPNR=${LAYPNR:-laypnr}
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}

# Report a failure and stop
fail() {
    echo "eqcheck $level: FAIL, $*"
    exit 1
}

# Resolve the working folder
# The checker refuses paths through a symbolic link, and build/ is one. EQ_WORK names another folder than eq/, so
# that the links of a chain of proofs keep their own.
work=$(realpath -m "$build/${EQ_WORK:-eq}/$level")
rm -rf "$work/in"
mkdir -p "$work/in"
echo "eqcheck $level: working in $work"

# Write the netlist of the last stage
# EQ_NETLIST names another netlist to compare instead, such as a faulty copy. It must already lack scan_out.
stage=${EQ_STAGE:-5_vt}
[ -f "$build/$level/$stage.odb" ] || fail "$build/$level/$stage.odb is missing"
if [ -n "${EQ_NETLIST:-}" ]; then
    echo "eqcheck $level: comparing $EQ_NETLIST instead of the netlist of $stage.odb"
    cp "$EQ_NETLIST" "$work/in/net.v" || fail "cannot read $EQ_NETLIST"
else
    env BUILD_DIR="$build/$level" STAGE="$stage" NETLIST_FULL="$work/$stage.v" NETLIST_COMPARED="$work/in/net.v" \
        "$LAYPNR" -exit "flow/common/netlist.tcl" > "$work/netlist.log" 2>&1 \
        || fail "netlist not written, see $work/netlist.log"
    grep -h '^netlist:' "$work/netlist.log"
fi

# Collect the SS libraries, LVT and RVT, and the SRAM
libraries=()
for library in "$KIT_DIR"/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib* "$KIT_DIR"/lib/NLDM/fakeram_256x64.lib; do
    [ -f "$library" ] || fail "no library $library"
    libraries+=("$(realpath "$library")")
done

# Write the reference without the scan outputs
options=()
for library in "${libraries[@]}"; do
    options+=(--lib "$library")
done
for box in $BLACKBOXES; do
    options+=(--blackbox "$box")
done
# The grade's macros of the RTL (RTL_DEFINES), as synthesis read them
for define in ${RTL_DEFINES:-}; do
    options+=(-D "$define")
done
"$GATESYN" ref --top "$level" "${options[@]}" --remove-port scan_out \
    --ignore-assertions --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL \
    > "$work/ref.log" 2>&1 || fail "reference not written, see $work/ref.log"
grep -v -E '^(wire|module|memory|file|box) ' "$work/in/ref.findings" | sed "s/^/eqcheck $level: reference finding: /"

# Take the golden from the RTL's reference, or from a netlist
# EQ_GOLDEN names a netlist without scan_out, such as the synthesized one, to stand for the RTL. Its registers pair
# with the candidate's by name, so it needs no hints; the reference above still gives the black boxes.
golden=in/ref.v
if [ -n "${EQ_GOLDEN:-}" ]; then
    echo "eqcheck $level: the golden is $EQ_GOLDEN, not the RTL"
    cp "$EQ_GOLDEN" "$work/in/golden.v" || fail "cannot read $EQ_GOLDEN"
    golden=in/golden.v
else
    # Copy the synthesis stages as hints
    [ -d "$build/$level/stages" ] || fail "$build/$level/stages is missing, synthesize with -stages"
    cp -r "$build/$level/stages" "$work/in/stages"
fi

# Write the job
# The control rule is turned off with two clocks, so glitches and crossings go unchecked at the top.
quoted() {
    local list=() item
    for item in "$@"; do
        list+=("'$item'")
    done
    local IFS=,
    echo "[${list[*]}]"
}
{
    echo "input_paths:"
    echo "  - ['$golden', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted $CLOCKS)"
    if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    if [ -d "$work/in/stages" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "threads: $EQ_THREADS"
    echo "budget_wall_s: $EQ_WALL"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Run the check
echo "eqcheck $level: running, at most $EQ_WALL s on $EQ_THREADS threads"
start=$(date +%s)
(cd "$work" && "$EQCHECK" --config job.yaml) > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h -E 'Found difference|diagnosis: suspect|Verdict' "$work/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | head -12

# Pass on exit 0 alone
case $status in
    0) echo "eqcheck $level: PASS in $seconds s"; exit 0 ;;
    1) why="not equivalent" ;;
    2) why="no answer within the budget, which counts as a failure" ;;
    3) why="the netlist was refused" ;;
    4) why="the job, a library or the reference was refused" ;;
    5) why="the checker could not run" ;;
    *) why="unexpected exit $status" ;;
esac
fail "$why (exit $status after $seconds s), see $work/run.log"
