# Equivalence of the placed netlist with the RTL

# Take the libraries, RTL files and results folder from the flow, unless the including Makefile has it already
ifndef RESULTS
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/flow/flow.mk
endif

EQUIV_NETLIST ?= $(RESULTS)/3_place.v
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_TEMPLATE = $(PROJECT_ROOT)/tools/equiv.yaml.in
EQUIV_BUDGET_S ?= 480
EQUIV_CELL_PATTERN = ^ [A-Za-z0-9_]+ [^ ]+ \(\);$$

# The checker refuses an input path through a symbolic link, so every command runs in the real folder
# and the job names real paths.
EQUIV_CD = cd "$$(realpath -e $(EQUIV_DIR))"

.PHONY: equivalence

# The placed netlist is written together with the placed database
$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb ;

equivalence: $(EQUIV_NETLIST) $(EQUIV_TEMPLATE)
	@mkdir -p $(EQUIV_DIR)
	@$(EQUIV_CD) && rm -rf in job.yaml ref.log eqcheck.log report.json && mkdir in

# Write the reference
	@echo "equivalence: writing the reference from $(words $(RTL_PATHS)) RTL files, without scan_out"
	@$(EQUIV_CD) && $(SYNTH_EXE) ref --top allier_ecm $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
		--remove-port scan_out --findings in/findings.txt --threads $(THREADS) \
		-o in/allier_ecm_ref.v $(RTL_PATHS) > ref.log 2>&1 || { cat ref.log; echo "equivalence: FAIL no reference"; exit 1; }

# Copy the netlist without the scan_out port and without the cells that have no pins (tap cells, which
# have no Liberty view either)
	@echo "equivalence: copying $(abspath $(EQUIV_NETLIST))"
	@$(EQUIV_CD) && sed -E -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' \
		-e '/$(EQUIV_CELL_PATTERN)/d' $(abspath $(EQUIV_NETLIST)) > in/allier_ecm_placed.v
	@$(EQUIV_CD) && if grep -Eq '^ *(output .*scan_out;|scan_out[,)])' in/allier_ecm_placed.v; then \
		echo "equivalence: FAIL scan_out is still a port of the netlist copy"; exit 1; fi
	@echo "equivalence: $$(grep -Ec '$(EQUIV_CELL_PATTERN)' $(abspath $(EQUIV_NETLIST))) cells without pins left out"

# Fill in the job
	@$(EQUIV_CD) && libs=$$(realpath -e $(CELL_LIBS) $(MACRO_LIBS) | sed "s/.*/'&'/" | paste -sd, -) && \
		stages=$$(realpath -e $(SYNTH_DIR)/stages) && \
		sed -e "s|@LIBERTY@|$$libs|" -e "s|@STAGES@|$$stages|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(EQUIV_TEMPLATE) > job.yaml

# Run the check. Only exit status 0 with an equivalent verdict passes, because exit 2 means no answer.
# The time-out stops a checker that overruns its own budget.
	@echo "equivalence: checking in $$(realpath -e $(EQUIV_DIR)), at most $(EQUIV_BUDGET_S) s on $(THREADS) threads"
	@$(EQUIV_CD) && { timeout $$(( $(EQUIV_BUDGET_S) + 120 )) $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; \
		if grep -q 'Verdict:' eqcheck.log; then \
			grep -h 'Found difference\|diagnosis:\|Verdict:' eqcheck.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
		else tail -20 eqcheck.log; fi; \
		if [ $$status -ne 0 ]; then echo "equivalence: FAIL exit status $$status"; exit 1; fi; \
		if ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.log; then echo "equivalence: FAIL no verdict"; exit 1; fi; \
		echo "equivalence: PASS"; }
