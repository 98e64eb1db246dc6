#!/bin/sh
# Whole sign-off of release 1.1, its ECO, the 95.2 MHz grade, the spare-cell layout and
# its metal-only ECO 2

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

# Release 1.1
judge_release() {
    POWER_EXTRA=""
    judge release signoff/oct_processor.toml build/oct_processor
}

# Its ECO, from the patched sources
judge_eco() {
    eco=build/oct_processor_eco
    eco_rtl=$(ls rtl/*.v | sed "s#^#$eco/src/#" | tr '\n' ' ')
    POWER_EXTRA="--rtl-dir $eco/src/rtl --bench $eco/src/tb/oct_processor_tb.sv"
    judge eco signoff/oct_processor_eco.toml $eco BUILD_DIR=$eco FINAL_ODB= FINAL_GDS= \
        RTL_FILES="$eco_rtl" CHECKS_DIR=$eco/checks STITCH_LOG=$eco/logs/7_eco.log
}

# The 95.2 MHz grade, from its own sources, constraints and cases
judge_fast() {
    fast=build/oct_processor_fast
    fast_rtl=$(ls rtl/*.v | sed "s#^#$fast/src/#" | tr '\n' ' ')
    POWER_EXTRA="--rtl-dir $fast/src/rtl --bench $fast/src/tb/oct_processor_tb.sv"
    judge fast signoff/oct_processor_fast.toml $fast BUILD_DIR=$fast FINAL_ODB= FINAL_GDS= RTL_FILES="$fast_rtl" \
        FUNC_SDC=constraints/oct_processor_fast.func.sdc SHIFT_SDC=constraints/oct_processor_fast.shift.sdc \
        SDC_FILES="$(ls constraints/oct_processor_fast.*.sdc | tr '\n' ' ')constraints/oct_processor.scan_ports.sdc" \
        CHECKS_DIR=$fast/checks BENCH_PLUSARGS="+period_ns=10.5 +cases=tests/cases_fast" FLOW_OVERRIDES=fast/settings.tcl
}

# The spare-cell layout, from the patched sources with release 1.1's constraints
judge_spare() {
    spare=build/oct_processor_spare
    spare_rtl=$(ls rtl/*.v | sed "s#^#$spare/src/#" | tr '\n' ' ')
    POWER_EXTRA="--rtl-dir $spare/src/rtl --bench $spare/src/tb/oct_processor_tb.sv"
    judge spare signoff/oct_processor_spare.toml $spare BUILD_DIR=$spare FINAL_ODB= FINAL_GDS= RTL_FILES="$spare_rtl" \
        CHECKS_DIR=$spare/checks FLOW_SETTINGS="flow/settings.tcl spare/settings.tcl" FLOW_OVERRIDES=spare/settings.tcl
}

# Metal-only ECO 2 on the spare-cell layout, from its patched sources
judge_eco2() {
    eco2=build/oct_processor_eco2
    eco2_rtl=$(ls rtl/*.v | sed "s#^#$eco2/src/#" | tr '\n' ' ')
    POWER_EXTRA="--rtl-dir $eco2/src/rtl --bench $eco2/src/tb/oct_processor_tb.sv"
    judge eco2 signoff/oct_processor_eco2.toml $eco2 BUILD_DIR=$eco2 FINAL_ODB= FINAL_GDS= RTL_FILES="$eco2_rtl" \
        CHECKS_DIR=$eco2/checks STITCH_LOG=build/oct_processor_spare/logs/3_place.log \
        FLOW_SETTINGS="flow/settings.tcl spare/settings.tcl" FLOW_OVERRIDES=spare/settings.tcl RESET_PLUSARGS=+id=4F430002
}

# Judge two layouts at a time
# One sign-off run takes about 20 GB at its peak, so two share the machine and a
# third would run it out of memory. ECO 2 is judged after ECO 1 in the first lane.
# Each lane keeps its own log.
(judge_release; judge_eco; judge_eco2) > "$work/lane1.log" 2>&1 &
lane1=$!
(judge_spare; judge_fast) > "$work/lane2.log" 2>&1 &
lane2=$!
wait $lane1
wait $lane2
cat "$work/lane1.log" "$work/lane2.log"

# Hold the new layouts' abstracts to release 1.2's
steps=$work/footprint.steps
run_step "fast footprint" make fast-footprint
run_step "spare footprint" make spare-footprint
run_step "eco2 footprint" make eco2-footprint
run_step "eco2 masks" make eco2-masks

# Count the verdicts
cat "$work"/*.steps > "$work/all.steps"
passed=$(grep -c "^passed " "$work/all.steps")
failed=$(grep -c "^FAILED " "$work/all.steps")
if [ "$failed" -ne 0 ]; then
    echo "signoff: failed: $(grep "^FAILED " "$work/all.steps" | cut -d ' ' -f 2- | tr '\n' ',' | sed 's/,$//')"
fi
echo "$passed passed, $failed failed"
[ "$passed" -eq 44 ] && [ "$failed" -eq 0 ]
