# Steps of a sign-off run

# Run one step, print its line and count its verdict
# $1: name, $2: step it needs or -, then the command
step() {
    local name=$1 needs=$2
    shift 2
    local log=$LOG/$name.log start=$(date +%s) status
    if [ "$needs" != - ] && [ "${verdict[$needs]:-}" != pass ]; then
        verdict[$name]=fail
        failed=$((failed + 1))
        failures="$failures $name"
        printf '%s  %-13s FAIL (not run, %s did not pass)\n' "$(date +%H:%M:%S)" "$name" "$needs"
        return
    fi
    "$@" > "$log" 2>&1
    status=$?
    local seconds=$(( $(date +%s) - start ))
    if [ "$status" -eq 0 ]; then
        verdict[$name]=pass
        passed=$((passed + 1))
        printf '%s  %-13s pass  %5d s\n' "$(date +%H:%M:%S)" "$name" "$seconds"
    else
        verdict[$name]=fail
        failed=$((failed + 1))
        failures="$failures $name"
        printf '%s  %-13s FAIL  %5d s, exit %d, see %s\n' "$(date +%H:%M:%S)" "$name" "$seconds" "$status" "$log"
        tail -5 "$log" | sed 's/^/        | /'
    fi
}

# Run sign-off on one level and take only SIGNOFF PASS as a pass
signoff_level() {
    local level=$1 log=$LOG/signoff-$1.out
    # shellcheck disable=SC2086
    signoff run "signoff/$level.toml" $SIGNOFF_FLAGS -j "$SIGNOFF_JOBS" | tee "$log"
    local result=$(grep -o 'SIGNOFF [A-Z]*' "$log" | tail -1)
    echo "$level: ${result:-no verdict}"
    [ "$result" = "SIGNOFF PASS" ]
}
