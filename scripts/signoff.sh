#!/bin/sh
# Whole sign-off of the layout

work=build/signoff/steps
rm -rf "$work" && mkdir -p "$work"

# Record one step's verdict in the layout's own step file
run_step() {
    name=$1
    shift
    echo "signoff: $name"
    if "$@"; then
        echo "signoff: $name passed"
        echo "passed $name" >> "$steps"
    else
        echo "signoff: $name FAILED"
        echo "FAILED $name" >> "$steps"
    fi
}

# Judge one layout: its sign-off configuration, build folder and make variables
judge() {
    label=$1
    config=$2
    build=$3
    shift 3
    steps=$work/$label.steps
    results=$build/results
    handoff=$build/handoff

    # Run the sign-off command on every check
    run_step "$label command" signoff run "$config" ${SIGNOFF_OPTIONS:-}

    # Run the project's own checks on the final layout
    run_step "$label trunk" make "$@" trunk-report
    run_step "$label hold" make "$@" hold-report
    run_step "$label model" make "$@" handoff-model-check
    run_step "$label gated_flops" make "$@" check-gate-share CHECK_NETLIST=$results/6_final.v
    run_step "$label reset" make "$@" check-reset
    run_step "$label scan" make "$@" check-scan CHECK_NETLIST=$results/6_final.v
    run_step "$label idle_power" make "$@" check-power CHECK_NETLIST=$results/6_final.v \
        POWER_OPTIONS="--def $results/6_final.def --corner ss_100C_1v60=$handoff/oct_processor_ss_100C_1v60.spef --corner tt_025C_1v80=$handoff/oct_processor_tt_025C_1v80.spef $POWER_EXTRA"
}

# Judge the layout
POWER_EXTRA=""
judge layout signoff/oct_processor.toml build/oct_processor > "$work/layout.log" 2>&1
cat "$work/layout.log"

# Count the verdicts
cat "$work"/*.steps > "$work/all.steps"
passed=$(grep -c "^passed " "$work/all.steps")
failed=$(grep -c "^FAILED " "$work/all.steps")
if [ "$failed" -ne 0 ]; then
    echo "signoff: failed: $(grep "^FAILED " "$work/all.steps" | cut -d ' ' -f 2- | tr '\n' ',' | sed 's/,$//')"
fi
echo "$passed passed, $failed failed"
[ "$passed" -eq 8 ] && [ "$failed" -eq 0 ]
