#!/bin/sh
# Whole sign-off of the final layout

results=${RESULTS:-build/oct_processor/results}
handoff=${HANDOFF:-build/oct_processor/handoff}
passed=0
failed=0
failures=""

run_step() {
    name=$1
    shift
    echo "signoff: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "signoff: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED"
    fi
}

# Run the sign-off command on every check
run_step command signoff run signoff/oct_processor.toml ${SIGNOFF_OPTIONS:-}

# Run the project's own checks on the final layout
run_step trunk make trunk-report
run_step hold make hold-report
run_step model make handoff-model-check
run_step gated_flops make check-gate-share CHECK_NETLIST=$results/6_final.v
run_step reset make check-reset
run_step scan make check-scan CHECK_NETLIST=$results/6_final.v
run_step idle_power make check-power CHECK_NETLIST=$results/6_final.v POWER_OPTIONS="--def $results/6_final.def --corner ss_100C_1v60=$handoff/oct_processor_ss_100C_1v60.spef --corner tt_025C_1v80=$handoff/oct_processor_tt_025C_1v80.spef"

if [ "$failed" -ne 0 ]; then
    echo "signoff: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
