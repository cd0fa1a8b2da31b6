# shared by scripts/ci.sh and scripts/signoff_all.sh: run named steps, keep going after a failed
# one, and end with the count. Sourced, not run.
passed=0
failed=0
failed_steps=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "=== $name: FAILED"
    fi
}

# prints the count and returns non-zero if any step failed
steps_done() {
    if [ -n "$failed_steps" ]; then
        echo "failed steps:$failed_steps"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
