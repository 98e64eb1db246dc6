#!/bin/sh
# Four-state reset check

name=four_state_reset
work=${CHECKS_DIR:-build/checks}/four_state_reset
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}

fail() {
    echo "$name: FAIL $*"
    exit 1
}

if [ -z "$FOUR_STATE_SIMULATION" ]; then
    fail "FOUR_STATE_SIMULATION is not set (tools/checks.mk sets it)"
fi
mkdir -p "$work" || fail "cannot make $work"

# List the sources
ls tb/models/*.v > "$work/sources.f" || fail "no simulation models in tb/models"
for file in $rtl_files; do
    [ -f "$file" ] || fail "no source $file"
    echo "$file" >> "$work/sources.f"
done
echo tests/four_state_tb.sv >> "$work/sources.f"
echo "$name: $(wc -l < "$work/sources.f") sources, log in $work/simulation.log"
if [ -n "$FOUR_STATE_PLUSARGS" ]; then
    echo "$name: bench plusargs $FOUR_STATE_PLUSARGS"
fi

# Simulate from reset
started=$(date +%s)
sh -c "$FOUR_STATE_SIMULATION" simulate "$work/sources.f" "$FOUR_STATE_PLUSARGS" > "$work/simulation.log" 2>&1
status=$?
grep "^four_state_tb:" "$work/simulation.log" | grep -v -E "^four_state_tb: (PASS|FAIL)" | sed "s/^four_state_tb:/$name:/"
echo "$name: simulation took $(($(date +%s) - started)) s, exit $status"

# Judge from the bench verdict
verdict=$(grep -E "^four_state_tb: (PASS|FAIL)" "$work/simulation.log" | tail -1)
case "$verdict" in
    "four_state_tb: PASS")
        [ $status -eq 0 ] || fail "the simulator exited with $status after the bench passed"
        echo "$name: PASS"
        ;;
    "four_state_tb: FAIL"*)
        fail "${verdict#four_state_tb: FAIL }"
        ;;
    *)
        fail "the simulation gave no verdict, see $work/simulation.log"
        ;;
esac
