#!/bin/bash
# Equivalence of one level's RTL against a released RTL

set -u -o pipefail

# Read the level and settings
level=$1
build=$2
: "${KIT_DIR:?}" "${RTL:?}" "${REFERENCE_DIR:?}" "${CLOCKS:?}"
RTL_DEFINES=${RTL_DEFINES:-}
BLACKBOXES=${BLACKBOXES:-}
HELD_PIN=${HELD_PIN:-scan_en}
PACKED_WORDS=${PACKED_WORDS:-}
EQ_THREADS=${EQ_THREADS:-3}
EQ_WALL=${EQ_WALL:-1800}
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
PYTHON=${PYTHON:-python3}

# Report a failure and stop
fail() {
    echo "eq-rtl $level: FAIL, $*"
    exit 1
}

# Resolve the working folder
# The checker refuses paths through a symbolic link, and build/ is one.
work=$(realpath -m "$build/${EQ_WORK:-eq-rtl}/$level")
rm -rf "$work/in"
mkdir -p "$work/in"
echo "eq-rtl $level: working in $work"

# List the released sources as the build lists its own, the package first
reference=$(realpath "$REFERENCE_DIR")
[ -f "$reference/rtl/cpe_pkg.sv" ] || fail "no released RTL in $reference"
released=("$reference/rtl/cpe_pkg.sv")
for source in $(ls "$reference"/rtl/*.sv | sort); do
    [ "$source" = "$reference/rtl/cpe_pkg.sv" ] || released+=("$source")
done
echo "eq-rtl $level: reference of ${#released[@]} files from $reference"

# Collect the SS libraries, LVT and RVT, and the SRAM
libraries=()
for library in "$KIT_DIR"/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib* "$KIT_DIR"/lib/NLDM/fakeram_256x64.lib; do
    [ -f "$library" ] || fail "no library $library"
    libraries+=("$(realpath "$library")")
done
options=()
for library in "${libraries[@]}"; do
    options+=(--lib "$library")
done
for box in $BLACKBOXES; do
    options+=(--blackbox "$box")
done
defines=()
for define in $RTL_DEFINES; do
    defines+=(-D "$define")
done

# Write the released RTL as the golden, without the grade's macros
"$GATESYN" ref --top "$level" "${options[@]}" --ignore-assertions --findings "$work/in/released.findings" \
    -o "$work/in/released.v" "${released[@]}" > "$work/released.log" 2>&1 \
    || fail "reference of the released RTL not written, see $work/released.log"
grep -v -E '^(wire|module|memory|file|box) ' "$work/in/released.findings" | sed "s/^/eq-rtl $level: released finding: /"

# Write the changed RTL's reference, the golden of the first link and the source of the box pins
"$GATESYN" ref --top "$level" "${options[@]}" "${defines[@]}" --ignore-assertions \
    --findings "$work/in/changed.findings" -o "$work/in/changed.v" $RTL > "$work/changed.log" 2>&1 \
    || fail "reference of the changed RTL not written, see $work/changed.log"
grep -v -E '^(wire|module|memory|file|box) ' "$work/in/changed.findings" | sed "s/^/eq-rtl $level: changed finding: /"

# Tie the boxes' new pin in the golden
# The SRAM wrapper gains an input that the released one lacks, and the checker pairs boxes by type and pins, so
# both designs take the changed design's boxes and each released instance gets the pin at 0.
"$PYTHON" tools/eq_rtl_inputs.py reference "$work/in/released.v" "$work/in/released.v.boxes" \
    "$work/in/changed.v.boxes" --pin "$HELD_PIN" -o "$work/in/golden.v" \
    | sed "s/^eq-rtl:/eq-rtl $level:/" || fail "the boxes of the two designs do not pair"

# Write the changed RTL in generic gates as the candidate
# The checker takes word-level cells in the golden alone. The dump stops after blasting, and keeps registers.
"$GATESYN" --top "$level" "${options[@]}" "${defines[@]}" --ignore-assertions --threads "$EQ_THREADS" \
    --registers keep --dump blast="$work/in/changed.gates.v" --stop-after blast $RTL > "$work/gates.log" 2>&1 \
    || fail "gates of the changed RTL not written, see $work/gates.log"
grep -h -E '^(Warning|Error)' "$work/gates.log" | sed "s/^/eq-rtl $level: gates: /"
"$PYTHON" tools/eq_rtl_inputs.py rename "$work/in/released.v" "$work/in/changed.gates.v" --words $PACKED_WORDS \
    -o "$work/in/candidate.gates.v" | sed "s/^eq-rtl:/eq-rtl $level:/" || fail "candidate not renamed"

# Run one proof
# The solve and sum registers of the grade load behind library clock gates, which the checker reads as enables.
quoted() {
    local list=() item
    for item in "$@"; do
        list+=("'$item'")
    done
    local IFS=,
    echo "[${list[*]}]"
}
prove() {
    local link=$1 golden=$2 candidate=$3
    {
        echo "input_paths:"
        echo "  - ['$golden', 'in/changed.v.boxes']"
        echo "  - ['$candidate', 'in/changed.v.boxes']"
        echo "verilog_design1_top: '$level'"
        echo "verilog_design2_top: '$level'"
        echo "liberty_files: $(quoted "${libraries[@]}")"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "fine_cells: both"
        echo "clock: $(quoted $CLOCKS)"
        if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then
            echo "control_rule: off"
        fi
        echo "constants: {$HELD_PIN: 0}"
        echo "clock_gates: as_enables"
        echo "threads: $EQ_THREADS"
        echo "budget_wall_s: $EQ_WALL"
        echo "report_json: 'report_$link.json'"
        echo "log_file: 'eqcheck_$link.log'"
    } > "$work/job_$link.yaml"

    echo "eq-rtl $level: $link: running, at most $EQ_WALL s on $EQ_THREADS threads"
    rm -f "$work/report_$link.json"
    local start status seconds why
    start=$(date +%s)
    (cd "$work" && "$EQCHECK" --config "job_$link.yaml") > "$work/run_$link.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -h -E 'Found difference|diagnosis|Verdict' "$work/run_$link.log" \
        | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | head -16

    # Pass on exit 0 alone
    case $status in
        0) echo "eq-rtl $level: $link: PASS in $seconds s"; return 0 ;;
        1) why="not equivalent" ;;
        2) why="no answer, which counts as a failure" ;;
        3) why="the candidate was refused" ;;
        4) why="the job, a library or the golden was refused" ;;
        5) why="the checker could not run" ;;
        *) why="unexpected exit $status" ;;
    esac
    fail "$link: $why (exit $status after $seconds s), see $work/run_$link.log"
}

# Prove the gates equal to the changed RTL, then to the released RTL
# The first link holds the dump to the changed RTL's own reference, so that the second speaks for that RTL.
prove gates in/changed.v in/changed.gates.v
prove release in/golden.v in/candidate.gates.v
echo "eq-rtl $level: PASS, the gates of the changed RTL equal both the changed and the released RTL"
