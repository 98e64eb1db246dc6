# Check commands

SIMULATOR = poppy
POWER_TOOL = laypnr

# Each command is a shell line that takes its files as $1, $2 and so on
# Four-state RTL run from reset: $1 source list
FOUR_STATE_SIMULATION = $(SIMULATOR) sim --top four_state_tb --threads 1 --seed 1 -f "$$1"

# Netlist scan shift: $1 source list, $2 chain lengths
SCAN_SHIFT_SIMULATION = $(SIMULATOR) sim --top scan_shift_tb --threads 4 -nospecify -f "$$1" +chains="$$2"

# Netlist workload with activity from $3 to $4 ps: $1 source list, $2 SAIF
# The run ends at $4, so the bench gives no verdict in a windowed run.
WORKLOAD_SIMULATION = $(SIMULATOR) sim --top oct_processor_tb --threads 4 -nospecify +test=workload \
	-f "$$1" --activity "$$2" --activity-from "$$3" -timeout "$$4"

# Power of the saved layout: $1 OpenROAD Tcl script
POWER_ANALYSIS = $(POWER_TOOL) -threads 4 -no_splash -exit "$$1"

export FOUR_STATE_SIMULATION SCAN_SHIFT_SIMULATION WORKLOAD_SIMULATION POWER_ANALYSIS

# Proof assumption bench: $1 source list, $2 plusargs
ASSUMPTION_SIMULATION = $(SIMULATOR) sim --top oct_processor_assumptions_tb --threads 4 --seed 1 --timescale 1ns/1ps \
	-f "$$1" $$2

export ASSUMPTION_SIMULATION
