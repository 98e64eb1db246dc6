# Mutant proofs

PROOF_BUILD = build/proofs
PROOF_NAMES = read_queue_pop magnitude_line_pattern dispersion_pattern
PROOF_MUTANTS = $(PROOF_BUILD)/read_queue_pop_mutant/fft_read_queue_mutant.v \
	$(PROOF_BUILD)/magnitude_pattern_mutant/magnitude_mutant.v \
	$(PROOF_BUILD)/dispersion_pattern_mutant/dispersion_mutant.v

# Run one task of every proof with one solver thread: $1 task, $2 expected status
define run_proofs
	@failed=0; \
	for name in $(PROOF_NAMES); do \
	    start=$$(date +%s); \
	    (cd proofs && sby -f -j 1 -d ../$(PROOF_BUILD)/$${name}_$(1) $$name.sby $(1)) > $(PROOF_BUILD)/$${name}_$(1).log 2>&1; \
	    status=$$(cat $(PROOF_BUILD)/$${name}_$(1)/status 2>/dev/null | cut -d' ' -f1); \
	    echo "$(1) $$name: $${status:-ERROR} after $$(( $$(date +%s) - start )) s"; \
	    if [ "$$status" != "$(2)" ]; then failed=1; tail -5 $(PROOF_BUILD)/$${name}_$(1).log; fi; \
	done; \
	test $$failed = 0
endef

.PHONY: proofs proofs-bad

# Prove each mutant unobservable, then reach a working state under the same assumptions
proofs: $(PROOF_MUTANTS)
	$(call run_proofs,proof,PASS)
	$(call run_proofs,reach,PASS)
	@echo "proofs: every mutant proved unobservable, and every cover reached"

# Drop one assumption of each proof,
# and the proof must then fail
proofs-bad: $(PROOF_MUTANTS)
	$(call run_proofs,bad,FAIL)
	@echo "proofs-bad: every proof failed on its bad input"

# Write each mutant from the RTL and check that the edit took
$(PROOF_BUILD)/read_queue_pop_mutant/fft_read_queue_mutant.v: rtl/fft_read_queue.v
	@mkdir -p $(@D)
	sed -e 's/^module fft_read_queue /module fft_read_queue_mutant /' \
	    -e "33s/step && (count != 3'd0)/step \&\& 1'b1/" $< > $@.new
	grep -q "^module fft_read_queue_mutant " $@.new
	grep -q "wire pop = step && 1'b1;" $@.new
	mv $@.new $@

$(PROOF_BUILD)/magnitude_pattern_mutant/magnitude_mutant.v: rtl/magnitude.v
	@mkdir -p $(@D)
	sed -e 's/^module magnitude (/module magnitude_mutant (/' \
	    -e 's/^    magnitude_log u_log (/    magnitude_log_shared u_log (/' \
	    -e 's/^    magnitude_drain u_drain (/    magnitude_drain_shared u_drain (/' \
	    -e 's/^    sram_512x32 u_accumulator0 (/    sram_512x32_shared #(.BANK (0)) u_accumulator0 (/' \
	    -e 's/^    sram_512x32 u_accumulator1 (/    sram_512x32_shared #(.BANK (1)) u_accumulator1 (/' \
	    -e '138{/line_pattern <= out_tag\[5:4\];/d}' \
	    -e '142a\            if (!line_start)' \
	    -e '142a\                line_pattern <= out_tag[5:4];' $< > $@.new
	grep -q "^module magnitude_mutant (" $@.new
	test $$(grep -c "_shared " $@.new) = 4
	test $$(grep -c "line_pattern <= out_tag\[5:4\];" $@.new) = 1
	grep -A1 "if (!line_start)" $@.new | grep -q "line_pattern <= out_tag\[5:4\];"
	mv $@.new $@

$(PROOF_BUILD)/dispersion_pattern_mutant/dispersion_mutant.v: rtl/dispersion.v
	@mkdir -p $(@D)
	sed -e 's/^module dispersion (/module dispersion_mutant (/' \
	    -e '49{/pattern <= line_pattern;/d}' \
	    -e '51a\        if (!(merged_valid & merged_first))' \
	    -e '51a\            pattern <= line_pattern;' $< > $@.new
	grep -q "^module dispersion_mutant (" $@.new
	test $$(grep -c "pattern <= line_pattern;" $@.new) = 1
	grep -A1 "if (!(merged_valid & merged_first))" $@.new | grep -q "pattern <= line_pattern;"
	mv $@.new $@

# Check the proof assumptions at the unit instances in every testbench run
ASSUMPTION_BUILD = $(PROOF_BUILD)/bench
ASSUMPTION_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ASSUMPTION_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('design.json'))['bench']['plusargs']))")
ASSUMPTION_BENCH = build/bench/tb/oct_processor_tb.sv tb/oct_processor_assumptions_tb.sv

.PHONY: proofs-bench proofs-bench-bad

# List the sources of a bench build: $1 folder of the RTL, $2 source list
define assumption_sources
	@mkdir -p $(dir $(2))
	ls tb/models/*.v > $(2)
	for file in $(ASSUMPTION_RTL); do echo $(1)/$$file; done >> $(2)
	for file in $(ASSUMPTION_BENCH); do echo $$file; done >> $(2)
endef

proofs-bench: bench-sources
	$(call assumption_sources,.,$(ASSUMPTION_BUILD)/sources.f)
	@failed=0; \
	for run in $(ASSUMPTION_RUNS); do \
	    sh -c "$$ASSUMPTION_SIMULATION" simulate $(ASSUMPTION_BUILD)/sources.f "$$(echo $$run | tr ',' ' ') +period_ns=12" \
	        > $(ASSUMPTION_BUILD)/$$run.log 2>&1; \
	    verdict=$$(grep "^BENCH " $(ASSUMPTION_BUILD)/$$run.log | tail -1); \
	    echo "assumptions $$run: $${verdict:-no verdict}"; \
	    if [ "$$verdict" != "BENCH PASS" ]; then failed=1; grep "^ERROR" $(ASSUMPTION_BUILD)/$$run.log | head -5; fi; \
	done; \
	test $$failed = 0
	@echo "proofs-bench: every run kept the proof assumptions"

# Break each assumption in a copy of the RTL, and every check must then fire
ASSUMPTION_BAD = $(ASSUMPTION_BUILD)/bad

proofs-bench-bad: bench-sources
	@rm -rf $(ASSUMPTION_BAD) && mkdir -p $(ASSUMPTION_BAD) && cp -r rtl $(ASSUMPTION_BAD)/rtl
	sed -i -e '347s/(host_window)/(1'"'"'b0)/' -e '348s/(host_window)/(host_window | step)/' $(ASSUMPTION_BAD)/rtl/fft.v
	sed -i -e '238s/(flush_point_first)/(flush_point_valid)/' \
	    -e '242s/(line_pattern)/(line_pattern ^ {1'"'"'b0, point_first})/' \
	    -e '288s/(fft_out_position)/(fft_out_position ^ 10'"'"'d2)/' \
	    -e '289s/(fft_out_tag)/(fft_out_tag ^ {6'"'"'d0, fft_out_position[5]})/' $(ASSUMPTION_BAD)/rtl/oct_processor.v
	test $$(diff rtl/fft.v $(ASSUMPTION_BAD)/rtl/fft.v | grep -c "^>") = 2
	test $$(diff rtl/oct_processor.v $(ASSUMPTION_BAD)/rtl/oct_processor.v | grep -c "^>") = 4
	$(call assumption_sources,$(ASSUMPTION_BAD),$(ASSUMPTION_BAD)/sources.f)
	sh -c "$$ASSUMPTION_SIMULATION" simulate $(ASSUMPTION_BAD)/sources.f "+test=workload +period_ns=12 +keep_going +watchdog_us=900" \
	    > $(ASSUMPTION_BAD)/workload.log 2>&1 || true
	@for check in twiddle_queue_hold_with_flush twiddle_queue_settled_before_step magnitude_position_order \
	    magnitude_steady_tag dispersion_steady_pattern dispersion_first_point_spacing; do \
	    count=$$(grep -c "in check $$check:" $(ASSUMPTION_BAD)/workload.log); \
	    echo "assumptions-bad $$check: fired $$count times"; \
	    test $$count -gt 0 || exit 1; \
	done
	@echo "proofs-bench-bad: every check fired on the broken copy"
