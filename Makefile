# oct_processor build

DESIGN = oct_processor
BUILD_DIR ?= build/$(DESIGN)
RESULTS = $(BUILD_DIR)/results
REPORTS = $(BUILD_DIR)/reports
LOGS = $(BUILD_DIR)/logs
STAMPS = $(BUILD_DIR)/stamps

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export PDK_ROOT FLOW_HOME PYTHON_EXE

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/oct_processor.func.sdc
SHIFT_SDC = constraints/oct_processor.shift.sdc
SDC_FILES = $(filter-out constraints/oct_processor_fast.%,$(wildcard constraints/*.sdc))
SIGNOFF_CONFIG = signoff/oct_processor.toml

KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF = $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SLOW_LIB = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(BUILD_DIR)/lib/$(name)_TT_1p8V_25C.lib)
FLOW_SETTINGS = flow/settings.tcl spare/settings.tcl

.DEFAULT_GOAL := place

include tools/tools.mk

# The layout keeps the spare-cell layout's settings and spare modules
FLOW_OVERRIDES ?= spare/settings.tcl
SPARE_LIST ?= 1
export BUILD_DIR FUNC_SDC SHIFT_SDC FLOW_OVERRIDES

.PHONY: synth floorplan place floorplan-check images clean-flow cases cases-fast model-check bench early ci FORCE \
	trunk cts route final gds trunk-report trunk-report-bad handoff signoff picture clock-picture

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
trunk: $(RESULTS)/4_1_trunk.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Stage inputs by content
# A stamp changes only when the contents of its inputs change, so a stage is
# redone for a changed input and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cut -d ' ' -f 1 | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(STAMPS)/synth.sha: $(RTL_FILES) $(SDC_FILES) tools/synthesis.tcl tools/tools.mk FORCE
	$(stamp)

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.v $(SDC_FILES) $(FLOW_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl FORCE
	$(stamp)

PLACE_FLOW = flow/place.tcl flow/scan_stitch.tcl flow/site_search.tcl flow/passthrough.tcl flow/passthrough_groups.tcl \
	flow/spares.tcl flow/clear_route.tcl

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb $(SDC_FILES) $(FLOW_SETTINGS) $(PLACE_FLOW) FORCE
	$(stamp)

CLOCK_FLOW = $(FLOW_SETTINGS) flow/corners.tcl flow/clock_sinks.tcl tools/layout_hooks.tcl

$(STAMPS)/trunk.sha: $(RESULTS)/3_place.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/clock_trunk.tcl flow/clock_sinks.tcl tools/layout_hooks.tcl FORCE
	$(stamp)

$(STAMPS)/cts.sha: $(RESULTS)/4_1_trunk.odb $(SDC_FILES) $(CLOCK_FLOW) flow/cts.tcl FORCE
	$(stamp)

$(STAMPS)/route.sha: $(RESULTS)/4_cts.odb $(SDC_FILES) $(CLOCK_FLOW) flow/route.tcl flow/decap.tcl FORCE
	$(stamp)

$(STAMPS)/final.sha: $(RESULTS)/5_route.odb $(SDC_FILES) $(CLOCK_FLOW) flow/finish.tcl FORCE
	$(stamp)

$(STAMPS)/gds.sha: $(RESULTS)/6_final.def flow/gds.py FORCE
	$(stamp)

# Cell abstracts without the diode's gate area, as the sign-off reads them
CELL_LEF = $(BUILD_DIR)/lib/sky130_fd_sc_hd.lef

$(CELL_LEF): $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	@mkdir -p $(@D)
	awk '/^MACRO / { macro = $$2 } !(macro == "sky130_fd_sc_hd__diode_2" && $$1 == "ANTENNAGATEAREA") { print }' $< > $@

# SRAM abstracts with a gate area on every input, so that antenna repair protects them
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(BUILD_DIR)/lib/$(name).lef)

$(BUILD_DIR)/lib/%.lef: $(KIT_DIR)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# SRAM views with 0.5 ns in place of the 0.04 ns pin slew limit, which no cell can meet
$(BUILD_DIR)/lib/%.lib: $(KIT_DIR)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $< > $@

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha $(SRAM_LIBS)
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(RUN_SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@tail -12 $(LOGS)/1_synth.log
	@cat $(REPORTS)/synth_cells_by_unit.rpt

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(CELL_LEF)
	$(RUN_LAYOUT) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@grep -E "^(derive|floorplan|grid)" $(LOGS)/2_floorplan.log

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(RUN_LAYOUT) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	@grep -E "^(place|passthrough|spares|clear|scan|slack|gating|ports|route|cells)" $(LOGS)/3_place.log

$(RESULTS)/4_1_trunk.odb: $(STAMPS)/trunk.sha
	$(RUN_LAYOUT) flow/clock_trunk.tcl > $(LOGS)/4_1_trunk.log 2>&1 || (tail -20 $(LOGS)/4_1_trunk.log; exit 1)
	@grep -E "^trunk" $(LOGS)/4_1_trunk.log

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(RUN_LAYOUT) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)
	@grep -E "^cts" $(LOGS)/4_cts.log

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(RUN_LAYOUT) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)
	@grep -E "^route" $(LOGS)/5_route.log | tail -5

# One run of the stage writes all four, so they form one group for parallel builds.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef &: $(STAMPS)/final.sha
	$(RUN_LAYOUT) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
	@grep -E "^finish" $(LOGS)/6_final.log

$(RESULTS)/6_final.gds: $(STAMPS)/gds.sha $(SRAM_LEFS)
	$(PYTHON_EXE) flow/gds.py > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	@tail -2 $(LOGS)/6_gds.log

# Timing reports of the final layout, one corner and mode a session
# A session with several corners mixes their clock latencies, and the port budgets of
# two modes can't share a session.
REPORT_CORNERS = ss ff
REPORT_MODES = func shift

# Run a report script for every corner and mode and join its sections
# The arguments are the report's name, its variables' prefix and an optional copy.
define report_sessions
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/$(1).rpt; status=0; \
	for corner in $(REPORT_CORNERS); do \
	    for mode in $(REPORT_MODES); do \
	        log=$(LOGS)/$(1)_report_$${corner}_$$mode.log; \
	        section=$(REPORTS)/$(1)_$${corner}_$$mode.rpt; \
	        echo "$(1)-report: $$corner corner, $$mode mode"; \
	        rm -f $$section; \
	        $(2)_CORNER=$$corner $(2)_MODE=$$mode $(RUN_LAYOUT) flow/$(1)_report.tcl > $$log 2>&1 || status=1; \
	        if [ -f $$section ]; then cat $$section >> $(REPORTS)/$(1).rpt; fi; \
	        grep -h "^Error" $$log | tee -a $(REPORTS)/$(1).rpt; \
	    done; \
	done; \
	cat $(REPORTS)/$(1).rpt; \
	$(if $(3),if [ -d $(dir $(3)) ]; then cp $(REPORTS)/$(1).rpt $(3); echo "$(1)-report: copied to $(3)"; fi;) \
	exit $$status
endef

# Trunk report, judged at ss and shipped with the hand-off views
# make signoff builds the hand-off folder first, so the copy lands beside the views.
# The final layout that the reports and views read
# The ECO build names its own layout and leaves these empty, so that its reports
# never rebuild the frozen stages in its folder.
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_GDS ?= $(RESULTS)/6_final.gds

trunk-report: $(FINAL_ODB)
	$(call report_sessions,trunk,TRUNK,$(HANDOFF)/oct_processor_clock_trunk.rpt)

# The trunk stage has no trees below its gates, so the report must fail on its limits
trunk-report-bad: $(RESULTS)/4_1_trunk.odb
	! TRUNK_STAGE=4_1_trunk $(RUN_LAYOUT) flow/trunk_report.tcl > $(LOGS)/trunk_report_bad.log 2>&1
	grep -E "^Limits .*: FAIL" $(REPORTS)/trunk_4_1_trunk_ss_func.rpt

# Hold record by path class, shipped with the hand-off views
.PHONY: hold-report

hold-report: $(FINAL_ODB)
	$(call report_sessions,hold,HOLD,$(HANDOFF)/oct_processor_hold.rpt)

# DMA port slack at ss and ff, one corner a session, for the run records
.PHONY: port-slack

port-slack: $(FINAL_ODB)
	@mkdir -p $(LOGS) $(REPORTS)
	for corner in ss ff; do \
	    PORT_CORNER=$$corner PORT_ODB=$(BUILD_DIR)/results/6_final.odb PORT_REPORT=$(REPORTS)/port_slack_$$corner.rpt \
	        $(RUN_LAYOUT) flow/port_slack.tcl > $(LOGS)/port_slack_$$corner.log 2>&1 || { tail -20 $(LOGS)/port_slack_$$corner.log; exit 1; }; \
	    cat $(REPORTS)/port_slack_$$corner.rpt; \
	done

# Setup slack by unit, for the run records
.PHONY: unit-slack

unit-slack: $(FINAL_ODB)
	@mkdir -p $(LOGS) $(REPORTS)
	$(RUN_LAYOUT) flow/unit_slack.tcl > $(LOGS)/unit_slack.log 2>&1 || (tail -20 $(LOGS)/unit_slack.log; exit 1)
	@cat $${UNIT_SLACK_REPORT:-$(REPORTS)/unit_slack.rpt}

# Hand-off views, one corner per session
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = $(FUNC_SDC) $(SHIFT_SDC)
HANDOFF_CHECK = python3 flow/handoff_check.py --netlist $(HANDOFF)/oct_processor.v
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/oct_processor_$(corner).lib)

.PHONY: handoff-check handoff-check-bad handoff-model-check handoff-model-check-bad

handoff: $(FINAL_GDS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOGS)
	python3 flow/handoff_sdc.py --drop set_driving_cell --out $(HANDOFF) $(HANDOFF_MODES)
	python3 flow/handoff_sdc.py --drop set_driving_cell --drop set_case_analysis --out $(HANDOFF_WORK) \
	    --name oct_processor.model.sdc $(FUNC_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner $(RUN_LAYOUT) flow/handoff.tcl > $(LOGS)/7_handoff_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/7_handoff_$$corner.log; exit 1; }; \
	    grep "^handoff:" $(LOGS)/7_handoff_$$corner.log; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/oct_processor.gds
	$(if $(SPARE_LIST),SPARE_LIST_FILE=$(HANDOFF)/oct_processor_spares.csv $(RUN_LAYOUT) flow/spare_list.tcl \
	    > $(LOGS)/7_spare_list.log 2>&1 || { tail -20 $(LOGS)/7_spare_list.log; exit 1; }; grep "^spare list" $(LOGS)/7_spare_list.log)
	$(HANDOFF_CHECK) --lef $(HANDOFF)/oct_processor.lef --liberty $(HANDOFF_LIBS)
	ls $(HANDOFF)

# Checks of the written abstract and models
handoff-check:
	$(HANDOFF_CHECK) --lef $(HANDOFF)/oct_processor.lef --liberty $(HANDOFF_LIBS)

# Hand-edited copies with a met5 obstruction, a power pin on met4, a pin moved to the
# wrong side and the dig_clk arcs taken out, which the checks must refuse
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-check-bad:
	@mkdir -p $(HANDOFF_BAD)
	awk '/^  OBS$$/ { print; print "    LAYER met5 ;"; print "     RECT  0 0 10 10 ;"; next } \
	    /^  PIN VPWR$$/ { power = 1 } power && /LAYER met5/ { sub("met5", "met4"); power = 0 } \
	    /^  PIN apb_clk$$/ { moved = 1 } moved && /RECT/ { $$0 = "        RECT  0 1000 0.5 1000.14 ;"; moved = 0 } \
	    { print }' $(HANDOFF)/oct_processor.lef > $(HANDOFF_BAD)/oct_processor.lef
	grep -v 'related_pin : "dig_clk"' $(HANDOFF)/oct_processor_ss_100C_1v60.lib > $(HANDOFF_BAD)/oct_processor_ss_100C_1v60.lib
	! $(HANDOFF_CHECK) --lef $(HANDOFF_BAD)/oct_processor.lef > $(HANDOFF_BAD)/lef.log
	! $(HANDOFF_CHECK) --liberty $(HANDOFF_BAD)/oct_processor_ss_100C_1v60.lib > $(HANDOFF_BAD)/liberty.log
	grep "OBS covers met5" $(HANDOFF_BAD)/lef.log
	grep "VPWR lies on met4" $(HANDOFF_BAD)/lef.log
	grep "apb_clk lies on west" $(HANDOFF_BAD)/lef.log
	grep "no arc is related to clock dig_clk" $(HANDOFF_BAD)/liberty.log
	! $(HANDOFF_CHECK) --lef $(HANDOFF_BAD)/oct_processor.lef --same-footprint $(HANDOFF)/oct_processor.lef > $(HANDOFF_BAD)/footprint.log
	grep "pin apb_clk has other shapes than the reference" $(HANDOFF_BAD)/footprint.log
	@echo "handoff-check-bad: both copies refused for the planted faults, and the moved pin by the footprint comparison"

# Slow model read back against the flat routed design
# The model is named on each command line and never exported, since an exported
# path reached the make calls of other builds inside make signoff and gave them
# release 1.1's model.
MODEL_CHECK_LIB = $(HANDOFF)/oct_processor_ss_100C_1v60.lib

handoff-model-check:
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "handoff-model-check: model $(MODEL_CHECK_LIB)"
	@[ -f $(MODEL_CHECK_LIB) ] || { echo "handoff-model-check: no model $(MODEL_CHECK_LIB)"; exit 1; }
	MODEL_CHECK_VIEW=flat MODEL_CHECK_LIB=$(MODEL_CHECK_LIB) $(RUN_LAYOUT) flow/model_check.tcl > $(LOGS)/8_model_check_flat.log 2>&1 \
	    || { tail -20 $(LOGS)/8_model_check_flat.log; exit 1; }
	@grep "^model check" $(LOGS)/8_model_check_flat.log
	MODEL_CHECK_VIEW=model MODEL_CHECK_LIB=$(MODEL_CHECK_LIB) $(RUN_LAYOUT) flow/model_check.tcl > $(LOGS)/8_model_check_model.log 2>&1 \
	    || { tail -20 $(LOGS)/8_model_check_model.log; exit 1; }
	@grep "^model check" $(LOGS)/8_model_check_model.log
	@cat $(REPORTS)/model_check.rpt

# The fast model read in place of the slow one, which the read-back must refuse
handoff-model-check-bad: handoff-model-check
	! MODEL_CHECK_VIEW=model MODEL_CHECK_LIB=$(HANDOFF)/oct_processor_ff_n40C_1v95.lib MODEL_CHECK_REPORT=$(REPORTS)/model_check_bad.rpt \
	    $(RUN_LAYOUT) flow/model_check.tcl > $(LOGS)/8_model_check_bad.log 2>&1
	@grep "^FAIL" $(REPORTS)/model_check_bad.rpt
	@echo "handoff-model-check-bad: the fast model was refused"

floorplan-check: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	CHECK_STAGE=2_floorplan $(RUN_LAYOUT) flow/check_floorplan.tcl
	CHECK_STAGE=3_place $(RUN_LAYOUT) flow/check_floorplan.tcl

# Plant a moved pass-through register, spares taken out of the west third and a spare
# flop taken off its chain, which the floorplan check must each refuse
.PHONY: floorplan-check-bad

floorplan-check-bad: $(RESULTS)/3_place.odb
	$(RUN_LAYOUT) flow/floorplan_faults.tcl > $(LOGS)/floorplan_faults.log 2>&1 || { tail -20 $(LOGS)/floorplan_faults.log; exit 1; }
	! CHECK_STAGE=3_place_faults $(RUN_LAYOUT) flow/check_floorplan.tcl > $(LOGS)/floorplan_check_bad.log 2>&1
	grep "FAIL pass-through member u_passthrough/stage_valid" $(LOGS)/floorplan_check_bad.log
	grep -E "FAIL [0-9]+ core_clk registers lie beyond" $(LOGS)/floorplan_check_bad.log
	grep -E "FAIL spare flop spare_[0-9]+_[0-9]+_sdfrtp_1 is on no core_clk chain" $(LOGS)/floorplan_check_bad.log
	@echo "floorplan-check-bad: the moved register, the spare reach and the spare flop off its chain were each refused"

# Pictures of the saved stages
images: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	PICTURE_STAGE=2_floorplan QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
	PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
	if [ -f $(RESULTS)/6_final.def ]; then PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl; fi

# README picture of the final layout, 5 um a pixel
picture: $(RESULTS)/6_final.def
	PICTURE_STAGE=6_final PICTURE_RESOLUTION=5.0 PICTURE_FILE=doc/layout.png QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Picture of the clock wiring, 4 um a pixel
CLOCK_PICTURE ?= $(REPORTS)/6_final_clock.png
clock-picture: $(RESULTS)/6_final.def
	PICTURE_FILE=$(CLOCK_PICTURE) QT_QPA_PLATFORM=offscreen openroad -exit flow/clock_picture.tcl

# Reference model and test cases
cases:
	python3 model/make_cases.py --taps $$(sed -n 's/.*parameter RESAMPLE_TAPS = \([0-9]\).*/\1/p' rtl/oct_processor.v)

# Cases of the 95.2 MHz grade: 672-word sweeps at 1.3125 samples a core cycle
cases-fast:
	python3 model/make_cases.py --taps $$(sed -n 's/.*parameter RESAMPLE_TAPS = \([0-9]\).*/\1/p' rtl/oct_processor.v) \
	    --sweep-words 672 --samples-per-cycle 1.3125 --last-position 1312.5 --out tests/cases_fast

model-check:
	python3 model/check_model.py

# Testbench of the release, with the runs that the patches add
# The locked testbench stays as it is. ECO 1's and ECO 2's patches and the patches of
# releases 1.6 to 1.8 are applied to a copy, which the sign-off configuration names.
BENCH_PATCHES = eco/tb.patch eco/tb_eco2.patch tests/release16_tb.patch tests/release17_tb.patch \
    tests/release18_tb.patch
BENCH_SOURCES = build/bench

$(BENCH_SOURCES)/sources.sha: $(wildcard tb/*.sv tb/*.svh tb/models/*.v) $(BENCH_PATCHES) FORCE
	$(stamp)

$(BENCH_SOURCES)/patched: $(BENCH_SOURCES)/sources.sha
	rm -rf $(BENCH_SOURCES)/tb && cp -r tb $(BENCH_SOURCES)/
	for file in $(BENCH_PATCHES); do \
	    patch -d $(BENCH_SOURCES) -p1 --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	touch $@

.PHONY: bench-sources
bench-sources: $(BENCH_SOURCES)/patched

# Sign-off of the sources and of the placed design
bench: bench-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: $(RESULTS)/3_place.odb bench-sources
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

ci:
	sh scripts/ci.sh

# Whole sign-off from the RTL to GDS and the hand-off views
signoff:
	$(MAKE) handoff bench-sources
	sh scripts/signoff.sh

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(BUILD_DIR)/synth_stages $(BUILD_DIR)/equivalence

# Project checks that the sign-off command does not make
include tools/checks.mk

CHECKS_DIR ?= build/checks
CHECK_NETLIST ?= $(RESULTS)/3_place.v
BENCH_PLUSARGS ?=
RESET_PLUSARGS ?= +id=4F430002
export CHECKS_DIR

.PHONY: checks check-gate-share check-reset check-scan check-power

checks: check-gate-share check-reset check-scan check-power

check-gate-share:
	python3 scripts/gate_share.py $(CHECK_NETLIST)

check-reset:
	RTL_FILES="$(RTL_FILES)" FOUR_STATE_PLUSARGS="$(strip $(BENCH_PLUSARGS) $(RESET_PLUSARGS))" scripts/four_state_reset.sh

STITCH_LOG ?= $(LOGS)/3_place.log

check-scan:
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --stitch-log $(STITCH_LOG) --work $(CHECKS_DIR)/scan_shift

check-power: bench-sources
	python3 scripts/idle_power.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/idle_power --sdc $(FUNC_SDC) \
	    --bench $(BENCH_SOURCES)/tb/oct_processor_tb.sv \
	    $(if $(BENCH_PLUSARGS),--plusargs "$(BENCH_PLUSARGS)") $(POWER_OPTIONS)

# Equivalence of the flow's netlists with the RTL
include tools/equivalence.mk

# Proofs that four surviving mutants can't reach an output
include proofs/proofs.mk

