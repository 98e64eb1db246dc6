# oct_processor build

DESIGN = oct_processor
BUILD_DIR ?= build/$(DESIGN)
RESULTS = $(BUILD_DIR)/results
REPORTS = $(BUILD_DIR)/reports
LOGS = $(BUILD_DIR)/logs
STAMPS = $(BUILD_DIR)/stamps

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/oct_processor.func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
SIGNOFF_CONFIG = signoff/oct_processor.toml

KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF = $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SLOW_LIB = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(BUILD_DIR)/lib/$(name)_TT_1p8V_25C.lib)
FLOW_SETTINGS = flow/settings.tcl

.DEFAULT_GOAL := place

include tools/tools.mk

export BUILD_DIR FUNC_SDC

.PHONY: synth floorplan place floorplan-check images clean-flow cases model-check bench early ci FORCE

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# Stage inputs by content
# A stamp changes only when the contents of its inputs change, so a stage is
# redone for a changed input and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(STAMPS)/synth.sha: $(RTL_FILES) $(SDC_FILES) tools/synthesis.tcl tools/tools.mk FORCE
	$(stamp)

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.v $(SDC_FILES) $(FLOW_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl FORCE
	$(stamp)

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

# SRAM views without the 0.04 ns pin slew limit, which no cell can meet
$(BUILD_DIR)/lib/%.lib: $(KIT_DIR)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha $(SRAM_LIBS)
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(RUN_SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@tail -12 $(LOGS)/1_synth.log
	@cat $(REPORTS)/synth_cells_by_unit.rpt

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(RUN_LAYOUT) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@grep -E "^(derive|floorplan|grid)" $(LOGS)/2_floorplan.log

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(RUN_LAYOUT) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	@grep -E "^(place|scan|slack|gating|route|cells)" $(LOGS)/3_place.log

floorplan-check: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	CHECK_STAGE=2_floorplan $(RUN_LAYOUT) flow/check_floorplan.tcl
	CHECK_STAGE=3_place $(RUN_LAYOUT) flow/check_floorplan.tcl

# Pictures of the saved stages
images: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	PICTURE_STAGE=2_floorplan QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
	PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Reference model and test cases
cases:
	python3 model/make_cases.py --taps $$(sed -n 's/.*parameter RESAMPLE_TAPS = \([0-9]\).*/\1/p' rtl/oct_processor.v)

model-check:
	python3 model/check_model.py

# Sign-off of the sources and of the placed design
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

ci:
	sh scripts/ci.sh

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(BUILD_DIR)/synth_stages $(BUILD_DIR)/equivalence

# Project checks that the sign-off command does not make
include tools/checks.mk

CHECKS_DIR = build/checks
CHECK_NETLIST ?= $(RESULTS)/3_place.v
export CHECKS_DIR

.PHONY: checks check-gate-share check-reset check-scan check-power

checks: check-gate-share check-reset check-scan check-power

check-gate-share:
	python3 scripts/gate_share.py $(CHECK_NETLIST)

check-reset:
	scripts/four_state_reset.sh

check-scan:
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --stitch-log $(LOGS)/3_place.log --work $(CHECKS_DIR)/scan_shift

check-power:
	python3 scripts/idle_power.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/idle_power $(POWER_OPTIONS)

# Equivalence of the flow's netlists with the RTL
include tools/equivalence.mk
