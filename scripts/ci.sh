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

# Build through placement and hold it to the floorplan
run_step place make place
run_step floorplan make floorplan-check
run_step equivalence make equivalence
run_step early make early

if [ "$failed" -ne 0 ]; then
    echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
