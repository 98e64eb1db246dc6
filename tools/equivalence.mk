# Equivalence with the RTL

# Keep the default goal
# This file can be included above the first target of the Makefile without making
# equivalence the target of a bare make.
previous_goal := $(.DEFAULT_GOAL)

EQUIVALENCE_DIR ?= $(BUILD_DIR)/equivalence
EQUIVALENCE_NETLISTS ?= synthesized=$(RESULTS)/1_synth.v placed=$(RESULTS)/3_place.v
EQUIVALENCE_CLOCKS = core_clk dig_clk apb_clk fab_clk
EQUIVALENCE_CONSTANTS ?= scan_en=0 scan_mode=0

# Prove the netlists with scan held off
# The stitched scan_out pins have no counterpart in the RTL, which ties them to 0,
# so they are taken off the reference and off the copies of the netlists.
.PHONY: equivalence
equivalence: $(RESULTS)/1_synth.v $(RESULTS)/3_place.odb $(SRAM_LIBS)
	python3 tools/equivalence.py --top $(DESIGN) --work $(EQUIVALENCE_DIR) \
		--rtl $(RTL_FILES) --libs $(SLOW_LIB) $(SRAM_LIBS) \
		--stages $(BUILD_DIR)/synth_stages --netlist $(EQUIVALENCE_NETLISTS) \
		--remove-port scan_out --clocks $(EQUIVALENCE_CLOCKS) \
		--constants $(EQUIVALENCE_CONSTANTS) --threads 4 --budget 200

.DEFAULT_GOAL := $(previous_goal)
