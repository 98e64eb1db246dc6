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
FLOW_SETTINGS = flow/settings.tcl

.DEFAULT_GOAL := place

include tools/tools.mk

FLOW_OVERRIDES ?=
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

# Sign-off of the sources and of the placed design
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

ci:
	sh scripts/ci.sh

# Whole sign-off from the RTL to GDS and the hand-off views, for release 1.1, the ECO, the
# grade, the spare-cell layout and its metal-only ECO 2
# The four builds run side by side, each layout tool on four threads, and ECO 2 follows
# the spare-cell layout, whose routed database it starts from.
signoff:
	$(MAKE) -j4 handoff eco-synth eco-handoff fast-handoff spare-handoff eco2-synth
	$(MAKE) eco2-handoff
	sh scripts/signoff.sh

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(BUILD_DIR)/synth_stages $(BUILD_DIR)/equivalence

# Project checks that the sign-off command does not make
include tools/checks.mk

CHECKS_DIR ?= build/checks
CHECK_NETLIST ?= $(RESULTS)/3_place.v
BENCH_PLUSARGS ?=
RESET_PLUSARGS ?=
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

check-power:
	python3 scripts/idle_power.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/idle_power --sdc $(FUNC_SDC) \
	    $(if $(BENCH_PLUSARGS),--plusargs "$(BENCH_PLUSARGS)") $(POWER_OPTIONS)

# Equivalence of the flow's netlists with the RTL
include tools/equivalence.mk

# Proofs that four surviving mutants can't reach an output
include proofs/proofs.mk

# Functional ECO 1: the line-cut count on the release 1.1 layout
# The patched copy of the frozen sources, the resynthesis that equivalence proves the
# ECO against, the patch logic synthesized alone and the ECO stage on the routed
# release database. The frozen stages above stay as they are.
ECO_DESIGN = oct_processor_eco
ECO_DIR = build/$(ECO_DESIGN)
ECO_SOURCES = $(ECO_DIR)/src
ECO_RESULTS = $(ECO_DIR)/results
ECO_LOGS = $(ECO_DIR)/logs
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_PATCH_TOP = cut_count_eco
ECO_PATCH_SOURCE = eco/cut_count_eco.v
ECO_PATCH_SDC = eco/cut_count_eco.sdc
ECO_PATCH_NETLIST = $(ECO_DIR)/patch/cut_count_eco.v
ECO_PATCH_CELLS = $(ECO_DIR)/patch/cut_count_eco_cells.tcl
ECO_SIGNOFF_CONFIG = signoff/oct_processor_eco.toml
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) FINAL_ODB= FINAL_GDS= RTL_FILES="$(ECO_RTL)" \
	CHECKS_DIR=$(ECO_DIR)/checks STITCH_LOG=$(ECO_LOGS)/7_eco.log

.PHONY: eco-sources eco-synth eco-patch eco eco-gds eco-handoff eco-bench

# Patch a copy of the frozen sources
$(ECO_STAMPS)/sources.sha: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.v) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SOURCES)/patched: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for file in $(ECO_PATCHES); do \
	    [ -s $$file ] || continue; \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/patched

# Resynthesize the patched RTL for the equivalence check
eco-synth: $(ECO_SOURCES)/patched
	$(MAKE) synth BUILD_DIR=$(ECO_DIR)/synthesis RTL_FILES="$(ECO_RTL)"

# Synthesize the patch logic alone
include tools/eco.mk

$(ECO_STAMPS)/patch.sha: $(ECO_PATCH_SOURCE) $(ECO_PATCH_SDC) tools/patch_synthesis.tcl tools/eco.mk FORCE
	$(stamp)

$(ECO_PATCH_NETLIST): $(ECO_STAMPS)/patch.sha
	@mkdir -p $(@D) $(ECO_LOGS)
	$(RUN_PATCH_SYNTHESIS) > $(ECO_LOGS)/7_0_patch.log 2>&1 || (tail -20 $(ECO_LOGS)/7_0_patch.log; exit 1)
	@grep -E "^(cells|registers|worst slack)" $(ECO_LOGS)/7_0_patch.log

$(ECO_PATCH_CELLS): $(ECO_PATCH_NETLIST) scripts/patch_cells.py
	python3 scripts/patch_cells.py $< --out $@

eco-patch: $(ECO_PATCH_CELLS)

# Give the ECO folder the run-time views
$(ECO_DIR)/lib/views: $(CELL_LEF) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(@D)
	cp $^ $(@D)/
	touch $@

# Run the ECO stage on the routed release database
$(ECO_STAMPS)/eco.sha: $(RESULTS)/6_final.odb $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef \
	    $(ECO_PATCH_CELLS) $(SDC_FILES) $(CLOCK_FLOW) flow/eco.tcl FORCE
	$(stamp)

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def &: $(ECO_STAMPS)/eco.sha $(ECO_DIR)/lib/views
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_DIR) ECO_START=$(RESULTS) ECO_PATCH_CELLS=$(ECO_PATCH_CELLS) $(RUN_LAYOUT) flow/eco.tcl \
	    > $(ECO_LOGS)/7_eco.log 2>&1 || (tail -20 $(ECO_LOGS)/7_eco.log; exit 1)
	@grep -E "^eco: (started|[0-9]+ cells|repair|round|overflow|[0-9]+ nets|[0-9]+ wiring|slow|fast)" $(ECO_LOGS)/7_eco.log

eco: $(ECO_RESULTS)/6_final.odb

$(ECO_STAMPS)/gds.sha: $(ECO_RESULTS)/6_final.def flow/gds.py FORCE
	$(stamp)

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/gds.sha $(ECO_DIR)/lib/views
	BUILD_DIR=$(ECO_DIR) $(PYTHON_EXE) flow/gds.py > $(ECO_LOGS)/7_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/7_gds.log; exit 1)
	@tail -2 $(ECO_LOGS)/7_gds.log

eco-gds: $(ECO_RESULTS)/6_final.gds

# Write the ECO's hand-off views
eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(ECO_MAKE) handoff

# Check the patched sources and bench
eco-bench: $(ECO_SOURCES)/patched
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/oct_processor_eco.bench

# Picture of the ECO's new cells and their wires, 1 um a pixel
ECO_PICTURE ?= $(ECO_DIR)/reports/eco_cells.png

.PHONY: eco-picture

eco-picture: $(ECO_RESULTS)/6_final.def
	BUILD_DIR=$(ECO_DIR) ECO_START_DEF=$(RESULTS)/6_final.def PICTURE_FILE=$(ECO_PICTURE) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/eco_picture.tcl

# 95.2 MHz grade: the release 1.2 function laid out anew for core_clk at 10.5 ns
# The grade builds from the frozen sources with the ECO patch and its own patch applied,
# with its own constraints, cases and build folder. Release 1.1 and the ECO are untouched.
FAST_DESIGN = oct_processor_fast
FAST_DIR = build/$(FAST_DESIGN)
FAST_SOURCES = $(FAST_DIR)/src
FAST_PATCHES = eco/rtl.patch eco/tb.patch $(wildcard fast/rtl.patch)
FAST_RTL = $(addprefix $(FAST_SOURCES)/,$(RTL_FILES))
FAST_SDC_FILES = $(wildcard constraints/oct_processor_fast.*.sdc) constraints/oct_processor.scan_ports.sdc
FAST_SIGNOFF_CONFIG = signoff/$(FAST_DESIGN).toml
FAST_PLUSARGS = +period_ns=10.5 +cases=tests/cases_fast
FAST_MAKE = $(MAKE) BUILD_DIR=$(FAST_DIR) RTL_FILES="$(FAST_RTL)" \
	FUNC_SDC=constraints/$(FAST_DESIGN).func.sdc SHIFT_SDC=constraints/$(FAST_DESIGN).shift.sdc \
	SDC_FILES="$(FAST_SDC_FILES)" SIGNOFF_CONFIG=$(FAST_SIGNOFF_CONFIG) CHECKS_DIR=$(FAST_DIR)/checks \
	BENCH_PLUSARGS="$(FAST_PLUSARGS)" FLOW_SETTINGS="$(FLOW_SETTINGS) fast/settings.tcl" FLOW_OVERRIDES=fast/settings.tcl

.PHONY: fast-sources fast-synth fast-place fast fast-gds fast-handoff fast-do fast-bench fast-early

# Patch a copy of the frozen sources
$(FAST_DIR)/stamps/sources.sha: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.v) $(FAST_PATCHES) FORCE
	$(stamp)

$(FAST_SOURCES)/patched: $(FAST_DIR)/stamps/sources.sha
	rm -rf $(FAST_SOURCES) && mkdir -p $(FAST_SOURCES)
	cp -r rtl tb $(FAST_SOURCES)/
	for file in $(FAST_PATCHES); do \
	    [ -s $$file ] || continue; \
	    patch -d $(FAST_SOURCES) -p1 --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	touch $@

fast-sources: $(FAST_SOURCES)/patched

# Build the grade's stages in its own folder
fast-synth: fast-sources
	$(FAST_MAKE) synth

fast-place: fast-sources
	$(FAST_MAKE) place

fast: fast-sources
	$(FAST_MAKE) final

fast-gds: fast-sources
	$(FAST_MAKE) gds

fast-handoff: fast-sources
	$(FAST_MAKE) handoff

# Hold the grade's abstract to release 1.2's outline and pins
.PHONY: fast-footprint

fast-footprint:
	python3 flow/handoff_check.py --netlist $(FAST_DIR)/handoff/oct_processor.v --lef $(FAST_DIR)/handoff/oct_processor.lef \
	    --same-footprint $(ECO_DIR)/handoff/oct_processor.lef

# Picture of the grade's final layout for its run record, 5 um a pixel
.PHONY: fast-picture

fast-picture:
	BUILD_DIR=$(FAST_DIR) PICTURE_STAGE=6_final PICTURE_RESOLUTION=5.0 PICTURE_FILE=runs/fast.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Run other goals on the grade, as in make fast-do GOALS="trunk-report hold-report"
fast-do: fast-sources
	$(FAST_MAKE) $(GOALS)

# Check the grade's sources and bench at 10.5 ns
fast-bench: fast-sources
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/$(FAST_DESIGN).bench

fast-early: fast-place
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_DIR)/results/3_place.def --out build/signoff/$(FAST_DESIGN).early

# Spare-cell layout: the release 1.2 function laid out anew at core_clk 12.0 ns
# The layout builds from the frozen sources with the ECO patch applied, with release
# 1.1's constraints and its own settings, in its own build folder: the pass-through
# beside its pins with a designed route for its clear, spare modules on a grid, decap
# before detailed routing and a margin on every clock gate. Release 1.1, the ECO and
# the grade are untouched, since every one of these settings is off by default.
SPARE_DESIGN = oct_processor_spare
SPARE_DIR = build/$(SPARE_DESIGN)
SPARE_SOURCES = $(SPARE_DIR)/src
SPARE_PATCHES = eco/rtl.patch eco/tb.patch
SPARE_RTL = $(addprefix $(SPARE_SOURCES)/,$(RTL_FILES))
SPARE_SIGNOFF_CONFIG = signoff/$(SPARE_DESIGN).toml
SPARE_MAKE = $(MAKE) BUILD_DIR=$(SPARE_DIR) RTL_FILES="$(SPARE_RTL)" SIGNOFF_CONFIG=$(SPARE_SIGNOFF_CONFIG) \
	CHECKS_DIR=$(SPARE_DIR)/checks FLOW_SETTINGS="$(FLOW_SETTINGS) spare/settings.tcl" FLOW_OVERRIDES=spare/settings.tcl \
	SPARE_LIST=1

.PHONY: spare-sources spare-synth spare-place spare spare-gds spare-handoff spare-do spare-early spare-footprint \
	spare-floorplan-check spare-floorplan-check-bad spare-picture spare-modules-picture

# Patch a copy of the frozen sources
$(SPARE_DIR)/stamps/sources.sha: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.v) $(SPARE_PATCHES) FORCE
	$(stamp)

$(SPARE_SOURCES)/patched: $(SPARE_DIR)/stamps/sources.sha
	rm -rf $(SPARE_SOURCES) && mkdir -p $(SPARE_SOURCES)
	cp -r rtl tb $(SPARE_SOURCES)/
	for file in $(SPARE_PATCHES); do \
	    [ -s $$file ] || continue; \
	    patch -d $(SPARE_SOURCES) -p1 --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	touch $@

spare-sources: $(SPARE_SOURCES)/patched

# Build the spare layout's stages in its own folder
spare-synth: spare-sources
	$(SPARE_MAKE) synth

spare-place: spare-sources
	$(SPARE_MAKE) place

spare: spare-sources
	$(SPARE_MAKE) final

spare-gds: spare-sources
	$(SPARE_MAKE) gds

spare-handoff: spare-sources
	$(SPARE_MAKE) handoff

spare-floorplan-check: spare-sources
	$(SPARE_MAKE) floorplan-check

spare-floorplan-check-bad: spare-sources
	$(SPARE_MAKE) floorplan-check-bad

# Run other goals on the spare layout, as in make spare-do GOALS="trunk-report hold-report"
spare-do: spare-sources
	$(SPARE_MAKE) $(GOALS)

# Hold the spare layout's abstract to release 1.2's outline and pins
spare-footprint:
	python3 flow/handoff_check.py --netlist $(SPARE_DIR)/handoff/oct_processor.v --lef $(SPARE_DIR)/handoff/oct_processor.lef \
	    --same-footprint $(ECO_DIR)/handoff/oct_processor.lef

# Picture of the spare layout for its run record, 5 um a pixel
spare-picture:
	BUILD_DIR=$(SPARE_DIR) PICTURE_STAGE=6_final PICTURE_RESOLUTION=5.0 PICTURE_FILE=runs/spare.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Picture of the spare modules, the pass-through groups and the clear's route over the
# floorplan, 3 um a pixel
spare-modules-picture:
	BUILD_DIR=$(SPARE_DIR) PICTURE_FILE=runs/spare-modules.png QT_QPA_PLATFORM=offscreen openroad -exit flow/spare_picture.tcl

spare-early: spare-place
	signoff run $(SPARE_SIGNOFF_CONFIG) --early $(SPARE_DIR)/results/3_place.def --out build/signoff/$(SPARE_DESIGN).early

# Metal-only ECO 2: the STOPPED interrupt and ID 0x4F430002 on the spare-cell layout
# The ECO 2 copy of the frozen sources takes ECO 1's patches and then its own. The ECO
# stage rewires spare cells of the spare-cell layout's routed database and routes only
# the changed nets; the spare-cell layout's own stages stay as they are.
ECO2_DESIGN = oct_processor_eco2
ECO2_DIR = build/$(ECO2_DESIGN)
ECO2_SOURCES = $(ECO2_DIR)/src
ECO2_PATCHES = eco/rtl.patch eco/tb.patch eco/rtl_eco2.patch eco/tb_eco2.patch
ECO2_RTL = $(addprefix $(ECO2_SOURCES)/,$(RTL_FILES))
ECO2_SIGNOFF_CONFIG = signoff/$(ECO2_DESIGN).toml

.PHONY: eco2-sources eco2-synth eco2-bench

# Patch a copy of the frozen sources
$(ECO2_DIR)/stamps/sources.sha: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.v) $(ECO2_PATCHES) FORCE
	$(stamp)

$(ECO2_SOURCES)/patched: $(ECO2_DIR)/stamps/sources.sha
	rm -rf $(ECO2_SOURCES) && mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb $(ECO2_SOURCES)/
	for file in $(ECO2_PATCHES); do \
	    [ -s $$file ] || continue; \
	    patch -d $(ECO2_SOURCES) -p1 --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	touch $@

eco2-sources: $(ECO2_SOURCES)/patched

# Resynthesize the patched RTL for the equivalence check
eco2-synth: $(ECO2_SOURCES)/patched
	$(MAKE) synth BUILD_DIR=$(ECO2_DIR)/synthesis RTL_FILES="$(ECO2_RTL)"

# Check the patched sources and bench
eco2-bench: $(ECO2_SOURCES)/patched
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO2_DESIGN).bench

# Assign the patch's gates to spares by query from the spare list
# The table is kept with the sources, so the ECO stage reads it and never the build's
# spare list. This target writes a fresh copy beside the build for comparison.
ECO2_TABLE = eco2/spares.csv

.PHONY: eco2-assign eco2 eco2-gds eco2-handoff

eco2-assign:
	@mkdir -p $(ECO2_DIR)/assign
	python3 eco2/assign_spares.py --patch eco2/patch.txt --netlist $(SPARE_DIR)/results/6_final.v --reset-root _382_ \
	    --def $(SPARE_DIR)/results/6_final.def --spares $(SPARE_DIR)/handoff/oct_processor_spares.csv \
	    --out $(ECO2_DIR)/assign/spares.csv
	cmp $(ECO2_DIR)/assign/spares.csv $(ECO2_TABLE) && echo "eco2-assign: the table equals $(ECO2_TABLE)"

# Give the ECO 2 folder the run-time views
$(ECO2_DIR)/lib/views: $(CELL_LEF) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(@D)
	cp $^ $(@D)/
	touch $@

# Run the ECO stage on the spare-cell layout's routed database
ECO2_FLOW = flow/eco2_patch.tcl flow/eco2_trim.py flow/eco2_route.tcl flow/eco2_splice.py flow/eco2_finish.tcl
ECO2_RUN = BUILD_DIR=$(ECO2_DIR) ECO2_START=$(SPARE_DIR)/results ECO2_SPARES=$(ECO2_TABLE) \
	ECO2_RELEASED=eco2/released_nets.txt FLOW_OVERRIDES=spare/settings.tcl
ECO2_LOGS = $(ECO2_DIR)/logs

$(ECO2_DIR)/stamps/eco.sha: $(SPARE_DIR)/results/6_final.odb $(SPARE_DIR)/results/6_final.def $(ECO2_TABLE) \
	    $(wildcard eco2/released_nets.txt) $(SDC_FILES) $(FLOW_SETTINGS) spare/settings.tcl flow/corners.tcl \
	    tools/layout_hooks.tcl $(ECO2_FLOW) FORCE
	$(stamp)

$(ECO2_DIR)/results/6_final.odb $(ECO2_DIR)/results/6_final.def $(ECO2_DIR)/results/6_final.v &: \
	    $(ECO2_DIR)/stamps/eco.sha $(ECO2_DIR)/lib/views
	@mkdir -p $(ECO2_LOGS)
	$(ECO2_RUN) $(RUN_LAYOUT) flow/eco2_patch.tcl > $(ECO2_LOGS)/7_1_patch.log 2>&1 || (tail -20 $(ECO2_LOGS)/7_1_patch.log; exit 1)
	@grep "^eco2:" $(ECO2_LOGS)/7_1_patch.log
	python3 flow/eco2_trim.py --def $(ECO2_DIR)/results/eco2_1_patched.def --cuts $(ECO2_DIR)/results/eco2_tie_cuts.txt \
	    --out $(ECO2_DIR)/results/eco2_1_trimmed.def
	$(ECO2_RUN) $(RUN_LAYOUT) flow/eco2_route.tcl > $(ECO2_LOGS)/7_2_route.log 2>&1 || (tail -20 $(ECO2_LOGS)/7_2_route.log; exit 1)
	@grep "^eco2:" $(ECO2_LOGS)/7_2_route.log
	python3 flow/eco2_splice.py --patched $(ECO2_DIR)/results/eco2_1_trimmed.def --routed $(ECO2_DIR)/results/eco2_2_routed.def \
	    --nets $(ECO2_DIR)/results/eco2_changed_nets.txt $(wildcard eco2/released_nets.txt) \
	    --out $(ECO2_DIR)/results/eco2_3_spliced.def
	$(ECO2_RUN) $(RUN_LAYOUT) flow/eco2_finish.tcl > $(ECO2_LOGS)/7_3_finish.log 2>&1 || (tail -20 $(ECO2_LOGS)/7_3_finish.log; exit 1)
	@grep "^eco2:" $(ECO2_LOGS)/7_3_finish.log

eco2: $(ECO2_DIR)/results/6_final.odb

$(ECO2_DIR)/stamps/gds.sha: $(ECO2_DIR)/results/6_final.def flow/gds.py FORCE
	$(stamp)

$(ECO2_DIR)/results/6_final.gds: $(ECO2_DIR)/stamps/gds.sha $(ECO2_DIR)/lib/views
	BUILD_DIR=$(ECO2_DIR) $(PYTHON_EXE) flow/gds.py > $(ECO2_LOGS)/7_gds.log 2>&1 || (tail -20 $(ECO2_LOGS)/7_gds.log; exit 1)
	@tail -2 $(ECO2_LOGS)/7_gds.log

eco2-gds: $(ECO2_DIR)/results/6_final.gds

ECO2_MAKE = $(MAKE) BUILD_DIR=$(ECO2_DIR) FINAL_ODB= FINAL_GDS= RTL_FILES="$(ECO2_RTL)" SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG) \
	CHECKS_DIR=$(ECO2_DIR)/checks STITCH_LOG=$(SPARE_DIR)/logs/3_place.log \
	FLOW_SETTINGS="$(FLOW_SETTINGS) spare/settings.tcl" FLOW_OVERRIDES=spare/settings.tcl \
	SPARE_LIST=1 SPARE_USED_TABLE=$(ECO2_TABLE) RESET_PLUSARGS=+id=4F430002

.PHONY: eco2-do eco2-footprint eco2-masks eco2-masks-bad eco2-picture

# Write the hand-off views with the spare list and the changed-mask report
eco2-handoff: $(ECO2_DIR)/results/6_final.gds eco2-sources
	$(ECO2_MAKE) handoff
	$(MAKE) eco2-masks

# Run other goals on the ECO 2 layout, as in make eco2-do GOALS="trunk-report hold-report"
eco2-do: eco2-sources
	$(ECO2_MAKE) $(GOALS)

# Hold the ECO 2 abstract to release 1.4's
eco2-footprint:
	python3 flow/handoff_check.py --netlist $(ECO2_DIR)/handoff/oct_processor.v --lef $(ECO2_DIR)/handoff/oct_processor.lef \
	    --same-footprint $(SPARE_DIR)/handoff/oct_processor.lef

# List the mask layers that ECO 2 changed, from a per-layer XOR of the two releases
MASK_REPORT = $(ECO2_DIR)/handoff/oct_processor_mask_changes.rpt

eco2-masks: $(ECO2_DIR)/results/6_final.gds
	@mkdir -p $(ECO2_DIR)/handoff $(ECO2_LOGS)
	$(PYTHON_EXE) flow/mask_changes.py --before $(SPARE_DIR)/results/6_final.gds --after $(ECO2_DIR)/results/6_final.gds \
	    --report $(MASK_REPORT) --threads 4 > $(ECO2_LOGS)/7_masks.log 2>&1 || { tail -5 $(ECO2_LOGS)/7_masks.log; exit 1; }
	@grep -E "^(Differing layers|metal only|NOT metal only)" $(MASK_REPORT)

# A poly shape planted into a copy of release 1.4, which the report must call not metal only
eco2-masks-bad:
	@mkdir -p $(ECO2_DIR)/masks_bad
	$(PYTHON_EXE) flow/mask_plant.py --in $(SPARE_DIR)/results/6_final.gds --out $(ECO2_DIR)/masks_bad/planted.gds --layer 66/20
	! $(PYTHON_EXE) flow/mask_changes.py --before $(SPARE_DIR)/results/6_final.gds --after $(ECO2_DIR)/masks_bad/planted.gds \
	    --report $(ECO2_DIR)/masks_bad/planted.rpt --threads 4 > $(ECO2_DIR)/masks_bad/planted.log 2>&1
	grep -qx 'NOT metal only: 1 layers below mcon differ: 66/20 poly' $(ECO2_DIR)/masks_bad/planted.rpt
	@echo "eco2-masks-bad: the planted poly shape was refused"

# Picture of the used spares and their new wires over the layout, 1 um a pixel
eco2-picture: $(ECO2_DIR)/results/6_final.def
	BUILD_DIR=$(ECO2_DIR) ECO2_SPARES=$(ECO2_TABLE) PICTURE_FILE=runs/eco2-spares.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/eco2_picture.tcl

# Find the nets that ECO 2 needs in release 1.4's netlist by simulation signatures
# The release 1.4 RTL is flattened to simple gates with its signal names, and both
# netlists are evaluated on the same random register states.
ECO2_NETS = $(ECO2_DIR)/nets

.PHONY: eco2-nets

eco2-nets: $(SPARE_SOURCES)/patched
	@mkdir -p $(ECO2_NETS)
	yosys -q -l $(ECO2_NETS)/rtl.log -p "read_verilog -sv $(SPARE_RTL); \
	    read_verilog -lib tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	    tb/models/sky130_fd_sc_hd__sdlclkp_4.v; hierarchy -top oct_processor; proc; flatten; opt_clean; memory -nomap; \
	    memory_map; opt -fast; techmap; opt -fast; write_json $(ECO2_NETS)/rtl.json"
	python3 eco2/find_nets.py --layout $(SPARE_DIR)/results/6_final.v --rtl $(ECO2_NETS)/rtl.json --liberty $(SLOW_LIB) \
	    --signals eco2/signals.txt --report $(ECO2_NETS)/nets.rpt
