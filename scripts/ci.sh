#!/usr/bin/env bash
# Runs the landing checks in four lanes side by side and counts them.
set -u
cd "$(dirname "$0")/.."

# The benches, coverage and mutants take longest and share nothing with the layout steps but the
# sources, so each part's run has a lane of its own. The 1.0 GHz level's bench spends most of its time
# compiling the bench on one core, so it runs in a lane of its own. The thread counts are fixed, 15 in
# all, so that runs repeat. Until release 4.0 the base's function lane had 10 threads and set CI's time.
# Release 5.0 adds the derivative's function lane. With 6 and 5 threads both function lanes took
# about 1,340 s, while the base lane ended after 766 s and the grade lane after 650 s (runs/37), so
# the function lanes now take 6 threads each and the base lane 2.
#
# The table-bound check is not run here. It took 601 s of the base lane in run 32, and with it CI
# took 1,248 s, over its aim of 1,200 s (20 minutes). It reads only the RTL, the bench and the table
# checker, and make signoff runs it on every release. Its bad inputs (table-bound-fault) still run
# here, so a change that stops the check from failing is still caught at landing. A change of the RTL
# must be followed by make signoff, which runs it.
BASE_THREADS=${CI_BASE_THREADS:-2}
FUNCTION_THREADS=${CI_FUNCTION_THREADS:-6}
DERIVATIVE_THREADS=${CI_DERIVATIVE_THREADS:-6}
GRADE_THREADS=${CI_GRADE_THREADS:-1}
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

derivative_lane() {
    step derivative function-d64 make signoff-function LEVEL=voq_slice_d64 SIGNOFF_THREADS=$DERIVATIVE_THREADS
}

# The 1.0 GHz level's bench took 531 s in the base lane, which would then have ended after the
# function lane.
grade_lane() {
    step grade function-1ghz make signoff-function-1ghz SIGNOFF_THREADS=$GRADE_THREADS
}

base_lane() {
    step base table-bound-fault make table-bound-fault
    step base bench-faults make bench-faults
    step base bench-faults-d64 make bench-faults LEVEL=voq_slice_d64
    step base place make place
    step base equivalence make equiv-place
    step base early make signoff-early SIGNOFF_THREADS=$BASE_THREADS
    step base early-1ghz make signoff-early-1ghz SIGNOFF_THREADS=$BASE_THREADS
    step base floorplan make check-floorplan
    step base floorplan-fault make check-floorplan-fault
    step base place-d64 make place LEVEL=voq_slice_d64
    step base equivalence-d64 make equiv-place LEVEL=voq_slice_d64
    step base early-d64 make signoff-early LEVEL=voq_slice_d64 SIGNOFF_THREADS=$BASE_THREADS
    step base floorplan-d64 make check-floorplan LEVEL=voq_slice_d64
    step base floorplan-fault-d64 make check-floorplan-fault LEVEL=voq_slice_d64
    step base cts-lead-fault make cts-lead-fault
    step base route-start-fault make route-start-fault
    step base route-start-silent-fault make route-start-silent-fault
    step base metal-eco-fault make metal-eco-fault
    step base eco-base-check-fault make eco-base-check-fault
    step base worst-paths-fault make worst-paths-fault
}

rm -f $LANE_DIR/base.result $LANE_DIR/function.result $LANE_DIR/derivative.result $LANE_DIR/grade.result
start=$SECONDS
function_lane > $LANE_DIR/function.log 2>&1 &
function_pid=$!
derivative_lane > $LANE_DIR/derivative.log 2>&1 &
derivative_pid=$!
grade_lane > $LANE_DIR/grade.log 2>&1 &
grade_pid=$!
base_lane
wait $function_pid
wait $derivative_pid
wait $grade_pid
for lane in function derivative grade; do
    echo "=== the $lane lane's output follows ($LANE_DIR/$lane.log)"
    cat $LANE_DIR/$lane.log
done

# A step that wrote no result did not run to its end, and counts as failed.
expected=23
results="$LANE_DIR/base.result $LANE_DIR/function.result $LANE_DIR/derivative.result $LANE_DIR/grade.result"
passed=$(cat $results 2>/dev/null | grep -c '^passed ')
failed=$((expected - passed))
grep -h '^failed ' $results 2>/dev/null
echo "ci: $passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
