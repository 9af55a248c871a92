#!/usr/bin/env bash
# Runs the landing checks one after another and counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

step function make signoff-function
step table-bound make table-bound
step table-bound-fault make table-bound-fault
step place make place
step equivalence make equiv-place
step early make signoff-early
step floorplan make check-floorplan
step floorplan-fault make check-floorplan-fault
step route-start-fault make route-start-fault
step eco-function make eco-function
step metal-eco-fault make metal-eco-fault
step eco-base-check-fault make eco-base-check-fault

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
