# ------------------------------------------------------------------
# steps.sh : step runner shared by the check scripts
# ------------------------------------------------------------------

# Sourced with STEP_LOGS set. Each step runs to its end, logs there,
# and counts once; finish_steps prints the summary line.
passed=0
failed=0
failures=()
mkdir -p "$STEP_LOGS"

step() {
    local name=$1
    shift
    local log=$STEP_LOGS/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s)"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

finish_steps() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
