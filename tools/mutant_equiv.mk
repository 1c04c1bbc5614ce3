# Equivalence of the forwarder mutants that survive the testbenches
#
# Each case is the design's RTL with at most one line changed (tests/mutants/write_mutant.py). The
# reference is written from the design's RTL and the case's RTL is synthesized, both under the wrapper
# tests/mutants/allier_ecm_one_clock.sv, which drives the APB clock and reset from the core's so that
# the checker counts the reset's ticks. The checker then compares the two from reset. The design
# unchanged must come out equal and the control mutant different, or the set-up proves nothing; the two
# survivors pass only when the checker proves them equal. No answer is a failure. The probe, run alone
# as mutant-equivalence-count_step, is a forwarder mutant that the testbenches catch: it shows whether
# the checker finds a difference that needs an OPEN to be granted and forwarded.

ifndef RESULTS
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/flow/flow.mk
endif

MUTANT_EQUIV_DIR = $(BUILD_DIR)/mutant_equiv
MUTANT_EQUIV_TEMPLATE = $(PROJECT_ROOT)/tools/mutant_equiv.yaml.in
MUTANT_EQUIV_WRAPPER = $(PROJECT_ROOT)/tests/mutants/allier_ecm_one_clock.sv
MUTANT_EQUIV_CASES = original read_error capture hit_active
MUTANT_EQUIV_PROBES = count_step
MUTANT_EQUIV_BUDGET_S ?= 1500
MUTANT_EQUIV_THREADS ?= 4

# Expected exit status of the checker: 0 equivalent, 1 not equivalent
MUTANT_EQUIV_EXPECT_original = 0
MUTANT_EQUIV_EXPECT_read_error = 1
MUTANT_EQUIV_EXPECT_capture = 0
MUTANT_EQUIV_EXPECT_hit_active = 0
MUTANT_EQUIV_EXPECT_count_step = 1

.PHONY: mutant-equivalence $(addprefix mutant-equivalence-,$(MUTANT_EQUIV_CASES) $(MUTANT_EQUIV_PROBES))

# Run each case in its real folder, because the checker refuses a path through a symbolic link
$(addprefix mutant-equivalence-,$(MUTANT_EQUIV_CASES) $(MUTANT_EQUIV_PROBES)): mutant-equivalence-%: $(PLATFORM_DIR)/config.mk
	@mkdir -p $(MUTANT_EQUIV_DIR)/$*
	@cd "$$(realpath -e $(MUTANT_EQUIV_DIR)/$*)" && rm -rf in rtl synth.v job.yaml *.log report.json verdict.txt && mkdir in
	@cd "$$(realpath -e $(MUTANT_EQUIV_DIR)/$*)" && python3 $(PROJECT_ROOT)/tests/mutants/write_mutant.py $* rtl
	@echo "mutant-equivalence: $*: writing the reference from the design's RTL and synthesizing the case, both in the one-clock wrapper"
	@cd "$$(realpath -e $(MUTANT_EQUIV_DIR)/$*)" && $(SYNTH_EXE) ref --top allier_ecm_one_clock \
		$(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --threads $(MUTANT_EQUIV_THREADS) \
		-o in/allier_ecm_ref.v $(RTL_PATHS) $(MUTANT_EQUIV_WRAPPER) > ref.log 2>&1 || { tail -20 ref.log; echo "mutant-equivalence: $*: FAIL no reference"; exit 1; }
	@cd "$$(realpath -e $(MUTANT_EQUIV_DIR)/$*)" && $(SYNTH_EXE) --top allier_ecm_one_clock \
		$(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --same-polarity --threads $(MUTANT_EQUIV_THREADS) \
		--stages in/stages -o in/allier_ecm_mutant.v -f rtl/rtl.f $(MUTANT_EQUIV_WRAPPER) > synth.log 2>&1 || { tail -20 synth.log; echo "mutant-equivalence: $*: FAIL no netlist"; exit 1; }
	@cd "$$(realpath -e $(MUTANT_EQUIV_DIR)/$*)" && libs=$$(realpath -e $(CELL_LIBS) $(MACRO_LIBS) | sed "s/.*/'&'/" | paste -sd, -) && \
		sed -e "s|@LIBERTY@|$$libs|" -e "s|@THREADS@|$(MUTANT_EQUIV_THREADS)|" -e "s|@BUDGET@|$(MUTANT_EQUIV_BUDGET_S)|" \
		$(MUTANT_EQUIV_TEMPLATE) > job.yaml
	@echo "mutant-equivalence: $*: checking, at most $(MUTANT_EQUIV_BUDGET_S) s on $(MUTANT_EQUIV_THREADS) threads"
	@cd "$$(realpath -e $(MUTANT_EQUIV_DIR)/$*)" && start=$$(date +%s) && \
		{ timeout $$(( $(MUTANT_EQUIV_BUDGET_S) + 300 )) $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; } ; \
		verdict=$$(grep -h 'Verdict:' eqcheck.log | tail -1 | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-300); \
		echo "$* status $$status expected $(MUTANT_EQUIV_EXPECT_$*) after $$(( $$(date +%s) - start )) s: $${verdict:-no verdict}" > verdict.txt; \
		cat verdict.txt

mutant-equivalence: $(addprefix mutant-equivalence-,$(MUTANT_EQUIV_CASES))
	@failed=0; for case in $(MUTANT_EQUIV_CASES); do \
		line=$$(cat $(MUTANT_EQUIV_DIR)/$$case/verdict.txt 2>/dev/null) || { echo "mutant-equivalence: $$case: FAIL no verdict file"; failed=1; continue; }; \
		set -- $$line; \
		if [ "$$3" = "$$5" ] && echo "$$line" | grep -q 'Verdict: '; then echo "mutant-equivalence: $$case: as expected ($$line)"; \
		else echo "mutant-equivalence: $$case: FAIL ($$line)"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "mutant-equivalence: FAIL"; exit 1; fi; \
	echo "mutant-equivalence: PASS, both survivors proven equal to the design"
