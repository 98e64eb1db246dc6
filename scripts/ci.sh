#!/bin/sh
# Continuous integration checks

# Run the checks in two lanes side by side
# The function checks and the layout's placement share no build folder, so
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
    run_step proofs make proofs
    run_step proofs_bad make proofs-bad
}

# Place the layout and hold it to the floorplan, then check the proofs' assumptions
layout_lane() {
    steps=$work/layout.steps
    run_step place make place
    run_step floorplan make floorplan-check
    run_step floorplan_bad make floorplan-check-bad
    run_step equivalence make equivalence
    run_step early make early
    run_step proofs_bench make proofs-bench
    run_step proofs_bench_bad make proofs-bench-bad
}

# Patch the testbench's copy once, before both lanes read it
make bench-sources > "$work/bench_sources.log" 2>&1 || { cat "$work/bench_sources.log"; echo "ci: the testbench's copy can't be made"; exit 1; }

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
[ "$passed" -eq 11 ] && [ "$failed" -eq 0 ]
