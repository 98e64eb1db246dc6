# Targets of the earlier configurations
# Release 1.1 and its ECO (release 1.2), the 95.2 MHz grade, the spare-cell layout
# (release 1.4) and its metal-only ECO 2 (release 1.5) build from the sources of commit
# 6c41d1e, whose Makefile includes these targets. The Makefile no longer includes
# this file, because the sources now hold the release 1.6 function.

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
