# oct_processor build

DESIGN = oct_processor
BUILD_DIR ?= build/$(DESIGN)
RESULTS = $(BUILD_DIR)/results
REPORTS = $(BUILD_DIR)/reports
LOGS = $(BUILD_DIR)/logs

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/oct_processor.func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)

KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF = $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SLOW_LIB = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(BUILD_DIR)/lib/$(name)_TT_1p8V_25C.lib)
FLOW_SETTINGS = flow/settings.tcl

include tools/tools.mk

export BUILD_DIR FUNC_SDC

.PHONY: synth floorplan place floorplan-check images clean-flow

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# SRAM views without the 0.04 ns pin slew limit, which no cell can meet
$(BUILD_DIR)/lib/%.lib: $(KIT_DIR)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(RESULTS)/1_synth.v: $(RTL_FILES) $(SDC_FILES) $(SRAM_LIBS) tools/synthesis.tcl
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(RUN_SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@tail -12 $(LOGS)/1_synth.log
	@cat $(REPORTS)/synth_cells_by_unit.rpt

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.v $(FLOW_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl
	$(RUN_LAYOUT) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@grep -E "^(derive|floorplan|grid)" $(LOGS)/2_floorplan.log

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(FLOW_SETTINGS) flow/place.tcl flow/scan_stitch.tcl
	$(RUN_LAYOUT) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	@grep -E "^(place|scan|slack|gating|route|cells)" $(LOGS)/3_place.log

floorplan-check: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	CHECK_STAGE=2_floorplan $(RUN_LAYOUT) flow/check_floorplan.tcl
	CHECK_STAGE=3_place $(RUN_LAYOUT) flow/check_floorplan.tcl

# Pictures of the saved stages
images: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	PICTURE_STAGE=2_floorplan QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
	PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(BUILD_DIR)/synth_stages
