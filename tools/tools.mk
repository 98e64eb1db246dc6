# Tool commands

SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = laypnr

# Synthesis reads its inputs from the environment
RUN_SYNTHESIS = SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) \
	SYNTH_NETLIST=$(RESULTS)/1_synth.v SYNTH_REPORTS=$(REPORTS) SYNTH_STAGES=$(BUILD_DIR)/synth_stages \
	$(SYNTHESIS_TOOL) tools/synthesis.tcl

# Layout stages are OpenROAD Tcl scripts
RUN_LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -threads 4 -no_splash -exit

# Tools that the build calls
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck signoff verilator openroad klayout

check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: all found"
