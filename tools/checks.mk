# Check commands

SIMULATOR = poppy
POWER_TOOL = laypnr

# Each command is a shell line that takes its files as $1, $2 and so on
# Four-state RTL run from reset: $1 source list, $2 extra plusargs
FOUR_STATE_SIMULATION = $(SIMULATOR) sim --top four_state_tb --threads 1 --seed 1 -f "$$1" $$2

# Netlist scan shift: $1 source list, $2 chain lengths
SCAN_SHIFT_SIMULATION = $(SIMULATOR) sim --top scan_shift_tb --threads 4 -nospecify -f "$$1" +chains="$$2"

# Netlist workload with activity from $3 to $4 ps: $1 source list, $2 SAIF, $5 extra plusargs
# The run ends at $4, so the bench gives no verdict in a windowed run. The time-out
# stops the simulator with exit 1 and prints nothing, so the run's end status is
# written beside the SAIF and copied into the log.
WORKLOAD_SIMULATION = rm -f "$$2.end"; $(SIMULATOR) sim --top oct_processor_tb --threads 4 -nospecify +test=workload \
	-f "$$1" --activity "$$2" --activity-from "$$3" -timeout "$$4" --status "$$2.end" --status-ended $$5; \
	status=$$?; cat "$$2.end"; exit $$status

# End status of a run that the time-out stopped with no errors, the time in ps
WORKLOAD_STOP_MESSAGE = ^stopped 0\ntimeout ([0-9]+)$$

# Power of the saved layout: $1 OpenROAD Tcl script
POWER_ANALYSIS = $(POWER_TOOL) -threads 4 -no_splash -exit "$$1"

export FOUR_STATE_SIMULATION SCAN_SHIFT_SIMULATION WORKLOAD_SIMULATION WORKLOAD_STOP_MESSAGE POWER_ANALYSIS

# Proof assumption bench: $1 source list, $2 plusargs
ASSUMPTION_SIMULATION = $(SIMULATOR) sim --top oct_processor_assumptions_tb --threads 4 --seed 1 --timescale 1ns/1ps \
	-f "$$1" $$2

export ASSUMPTION_SIMULATION
