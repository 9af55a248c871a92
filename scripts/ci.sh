#!/usr/bin/env bash
# Runs the landing checks in two lanes side by side and counts them.
set -u
cd "$(dirname "$0")/.."

# The bench, coverage and mutants take longest and share nothing with the layout steps but the
# sources, so they run in a lane of their own. The thread counts are fixed, 15 in all, so that runs
# repeat.
BASE_THREADS=${CI_BASE_THREADS:-7}
FUNCTION_THREADS=${CI_FUNCTION_THREADS:-8}
LANE_DIR=build/ci
mkdir -p $LANE_DIR

step() {
    local lane=$1
    local name=$2
    shift 2
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo "=== $name passed in $((SECONDS - start)) s"
        echo "passed $name" >> $LANE_DIR/$lane.result
    else
        echo "=== $name FAILED in $((SECONDS - start)) s"
        echo "failed $name" >> $LANE_DIR/$lane.result
    fi
}

function_lane() {
    step function function make signoff-function SIGNOFF_THREADS=$FUNCTION_THREADS
}

# The 1.0 GHz level's bench takes about as long as the first level's, near 520 s. The base lane ends
# about 350 s before the function lane, so the second level's steps go to the base lane, and CI takes
# about 22 minutes rather than the 26 that the function lane would take with them.
base_lane() {
    step base table-bound make table-bound
    step base table-bound-fault make table-bound-fault
    step base function-1ghz make signoff-function-1ghz SIGNOFF_THREADS=$BASE_THREADS
    step base place make place
    step base equivalence make equiv-place
    step base early make signoff-early SIGNOFF_THREADS=$BASE_THREADS
    step base early-1ghz make signoff-early-1ghz SIGNOFF_THREADS=$BASE_THREADS
    step base floorplan make check-floorplan
    step base floorplan-fault make check-floorplan-fault
    step base cts-lead-fault make cts-lead-fault
    step base route-start-fault make route-start-fault
    step base route-start-silent-fault make route-start-silent-fault
    step base metal-eco-fault make metal-eco-fault
    step base eco-base-check-fault make eco-base-check-fault
    step base worst-paths-fault make worst-paths-fault
}

rm -f $LANE_DIR/base.result $LANE_DIR/function.result
start=$SECONDS
function_lane > $LANE_DIR/function.log 2>&1 &
function_pid=$!
base_lane
wait $function_pid
echo "=== the function lane's output follows ($LANE_DIR/function.log)"
cat $LANE_DIR/function.log

# A step that wrote no result did not run to its end, and counts as failed.
expected=16
passed=$(cat $LANE_DIR/base.result $LANE_DIR/function.result 2>/dev/null | grep -c '^passed ')
failed=$((expected - passed))
grep -h '^failed ' $LANE_DIR/base.result $LANE_DIR/function.result 2>/dev/null
echo "ci: $passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
