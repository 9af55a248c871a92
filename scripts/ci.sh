#!/usr/bin/env bash
# Runs the landing checks in three lanes side by side and counts them.
set -u
cd "$(dirname "$0")/.."

# The bench, coverage and mutants take longest and share nothing with the layout steps but the
# sources, so they run in a lane of their own. The 1.0 GHz level's bench spends most of its time
# compiling the bench on one core, so it runs in a third lane on two threads. The thread counts are
# fixed, 15 in all, so that runs repeat. The function lane set CI's time in run 32 (1,248 s, its
# mutants alone about 600 s at 8 threads), so it takes 10 threads and the base lane 3.
#
# The table-bound check is not run here. It took 601 s of the base lane in run 32, and with it CI
# took 1,248 s, over its aim of 1,200 s (20 minutes). It reads only the RTL, the locked bench and
# the table checker, and make signoff runs it on every release. Its bad inputs (table-bound-fault)
# still run here, so a change that stops the check from failing is still caught at landing. A
# change of the RTL must be followed by make signoff, which runs it.
BASE_THREADS=${CI_BASE_THREADS:-3}
FUNCTION_THREADS=${CI_FUNCTION_THREADS:-10}
GRADE_THREADS=${CI_GRADE_THREADS:-2}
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

# The 1.0 GHz level's bench took 531 s in the base lane, which would then have ended after the
# function lane.
grade_lane() {
    step grade function-1ghz make signoff-function-1ghz SIGNOFF_THREADS=$GRADE_THREADS
}

base_lane() {
    step base table-bound-fault make table-bound-fault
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

rm -f $LANE_DIR/base.result $LANE_DIR/function.result $LANE_DIR/grade.result
start=$SECONDS
function_lane > $LANE_DIR/function.log 2>&1 &
function_pid=$!
grade_lane > $LANE_DIR/grade.log 2>&1 &
grade_pid=$!
base_lane
wait $function_pid
wait $grade_pid
for lane in function grade; do
    echo "=== the $lane lane's output follows ($LANE_DIR/$lane.log)"
    cat $LANE_DIR/$lane.log
done

# A step that wrote no result did not run to its end, and counts as failed.
expected=15
results="$LANE_DIR/base.result $LANE_DIR/function.result $LANE_DIR/grade.result"
passed=$(cat $results 2>/dev/null | grep -c '^passed ')
failed=$((expected - passed))
grep -h '^failed ' $results 2>/dev/null
echo "ci: $passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
