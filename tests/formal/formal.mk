# Forwarder mutant proofs

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FORMAL_SOURCE = $(FORMAL_ROOT)/tests/formal
FORMAL_BUILD = $(FORMAL_ROOT)/build/formal
FORMAL_PROOFS = hit_active_properties capture_properties hit_active_miter capture_miter
SBY ?= sby

# Run the proofs one after the other. Each runs one engine, whose base case
# and induction step take one solver thread each. The sby files stop an
# engine after 1800 s, and the outer limit also covers the model build.
FORMAL_TIME_LIMIT = 2100

.PHONY: forwarder-proof forwarder-proof-selftest formal-tools formal-inputs

formal-tools:
	@command -v $(SBY) > /dev/null || { echo "formal: $(SBY) not found"; exit 1; }
	@command -v yosys-abc > /dev/null || { echo "formal: yosys-abc not found"; exit 1; }
	@command -v yices-smt2 > /dev/null || { echo "formal: yices-smt2 not found"; exit 1; }

$(FORMAL_BUILD) $(FORMAL_BUILD)/mutants:
	mkdir -p $@

# List the RTL of design.json with the clock gate model
$(FORMAL_BUILD)/rtl.f: $(FORMAL_ROOT)/design.json | $(FORMAL_BUILD)
	@echo "formal: listing the RTL"
	@cd $(FORMAL_ROOT) && python3 -c 'import json, os; d = json.load(open("design.json")); \
	  print("\n".join(os.path.abspath(f) for f in d["files"] + d["macros"] + ["tests/models/ICGx1_ASAP7_75t_R.v"]))' > $@

# Write each mutant as its own module, and stop if the line to change has moved
$(FORMAL_BUILD)/mutants/forwarder_capture.sv: $(FORMAL_ROOT)/rtl/ecm_queue_forwarder.sv | $(FORMAL_BUILD)/mutants
	@echo "formal: writing the capture mutant (bit 13 stuck at 0 in the read source's break)"
	@sed -e 's/^module ecm_queue_forwarder$$/module ecm_queue_forwarder_mutant/' \
	  -e "s/~break_mask\[read_source_q\]/~(break_mask[read_source_q] \& (read_source_q != PHY_W'(13)))/" $< > $@
	@test "$$(grep -c "read_source_q != PHY_W'(13)" $@)" -eq 1 || { echo "formal: the capture mutant not written"; rm -f $@; exit 1; }
	@grep -q '^module ecm_queue_forwarder_mutant$$' $@ || { echo "formal: the capture mutant not renamed"; rm -f $@; exit 1; }

$(FORMAL_BUILD)/mutants/forwarder_hit_active.sv: $(FORMAL_ROOT)/rtl/ecm_queue_forwarder.sv | $(FORMAL_BUILD)/mutants
	@echo "formal: writing the hit_active mutant (the target's break stuck at 0 in hit_active)"
	@sed -e 's/^module ecm_queue_forwarder$$/module ecm_queue_forwarder_mutant/' \
	  -e "s/^\(  assign hit_active = break_mask\[source_q\]\) | break_mask\[target_q\];/\1 | 1'b0;/" $< > $@
	@test "$$(grep -c "hit_active = break_mask\[source_q\] | 1'b0;" $@)" -eq 1 || { echo "formal: the hit_active mutant not written"; rm -f $@; exit 1; }
	@grep -q '^module ecm_queue_forwarder_mutant$$' $@ || { echo "formal: the hit_active mutant not renamed"; rm -f $@; exit 1; }

formal-inputs: formal-tools $(FORMAL_BUILD)/rtl.f $(FORMAL_BUILD)/mutants/forwarder_capture.sv \
  $(FORMAL_BUILD)/mutants/forwarder_hit_active.sv

# Run one sby task, print its summary and compare its result with the expected one
define formal_run
	echo "formal: $(1) task $(2), expecting $(3) (log in build/formal/$(1)_$(2).log)"; \
	  start=$$(date +%s); \
	  cd $(FORMAL_SOURCE) && timeout $(FORMAL_TIME_LIMIT) $(SBY) -f -d $(FORMAL_BUILD)/$(1)_$(2) $(1).sby $(2) \
	    > $(FORMAL_BUILD)/$(1)_$(2).log 2>&1; \
	  echo "formal: $(1) task $(2) took $$(( $$(date +%s) - start )) s"; \
	  grep -E 'summary|DONE' $(FORMAL_BUILD)/$(1)_$(2).log; \
	  grep -q 'DONE ($(3), rc=' $(FORMAL_BUILD)/$(1)_$(2).log || { echo "formal: $(1) task $(2) did not end $(3)"; exit 1; }
endef

forwarder-proof: formal-inputs
	@for proof in $(FORMAL_PROOFS); do \
	  $(call formal_run,$$proof,kind,PASS); \
	done; \
	echo "forwarder-proof: every proof passed"

# The set-up must fail once the allocator no longer breaks the partner
forwarder-proof-selftest: formal-inputs
	@$(call formal_run,hit_active_properties,partner_cut,FAIL); \
	  grep -q 'counterexample trace' $(FORMAL_BUILD)/hit_active_properties_partner_cut.log \
	    || { echo "forwarder-proof-selftest: no counterexample"; exit 1; }; \
	  echo "forwarder-proof-selftest: the cut allocator fails as it should"
