#!/bin/sh
# Continuous integration checks

# Run the checks in two lanes side by side
# The function checks and the spare-cell layout's placement share no build folder, so
# they run at the same time. Each lane keeps its own log and writes each step's verdict
# to a file of its own, and the steps are counted from those files, so that a lane that
# stops early fails the run.
work=build/ci
rm -rf "$work"
mkdir -p "$work"

run_step() {
    name=$1
    shift
    echo "ci: $name"
    if "$@"; then
        echo "ci: $name passed"
        echo "passed $name" >> "$steps"
    else
        echo "ci: $name FAILED"
        echo "FAILED $name" >> "$steps"
    fi
}

# Check the model, then the sources and the bench
function_lane() {
    steps=$work/function.steps
    run_step model make model-check
    run_step bench make bench
    run_step eco_bench make eco-bench
    run_step eco2_bench make eco2-bench
    run_step proofs make proofs
    run_step proofs_bad make proofs-bad
}

# Place the spare-cell layout and hold it to the floorplan, then check the grade's bench
# and the proofs' assumptions
# Release 1.1's scripts are frozen and make signoff rebuilds it, so CI places the
# layout whose scripts change.
layout_lane() {
    steps=$work/layout.steps
    run_step place make spare-place
    run_step floorplan make spare-floorplan-check
    run_step floorplan_bad make spare-floorplan-check-bad
    run_step equivalence make spare-do GOALS=equivalence
    run_step early make spare-early
    run_step fast_bench make fast-bench
    run_step proofs_bench make proofs-bench
    run_step proofs_bench_bad make proofs-bench-bad
}

function_lane > "$work/function.log" 2>&1 &
function_pid=$!
layout_lane > "$work/layout.log" 2>&1 &
layout_pid=$!
wait $function_pid
wait $layout_pid
cat "$work/function.log" "$work/layout.log"

# Count the verdicts
cat "$work"/*.steps > "$work/all.steps" 2>/dev/null
passed=$(grep -c "^passed " "$work/all.steps")
failed=$(grep -c "^FAILED " "$work/all.steps")
if [ "$failed" -ne 0 ]; then
    echo "ci: failed: $(grep "^FAILED " "$work/all.steps" | cut -d ' ' -f 2- | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$passed" -eq 14 ] && [ "$failed" -eq 0 ]
