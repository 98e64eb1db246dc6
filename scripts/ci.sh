#!/bin/sh
# Continuous integration checks

passed=0
failed=0
failures=""

run_step() {
    name=$1
    shift
    echo "ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED"
    fi
}

# Check the model, then the sources and the bench
run_step model make model-check
run_step bench make bench
run_step eco_bench make eco-bench
run_step fast_bench make fast-bench
run_step proofs make proofs
run_step proofs_bad make proofs-bad
run_step proofs_bench make proofs-bench
run_step proofs_bench_bad make proofs-bench-bad

# Place the spare-cell layout and hold it to the floorplan
# Release 1.1's scripts are frozen and make signoff rebuilds it, so CI places the
# layout whose scripts change.
run_step place make spare-place
run_step floorplan make spare-floorplan-check
run_step floorplan_bad make spare-floorplan-check-bad
run_step equivalence make spare-do GOALS=equivalence
run_step early make spare-early

if [ "$failed" -ne 0 ]; then
    echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
