# Allocator unit tests

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ALLOC_BUILD = $(PROJECT_ROOT)/build/alloc
VERILATOR ?= verilator

# Verilator builds with two threads at most
ALLOC_VERILATOR_FLAGS = --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2

ALLOC_RTL_FILES = \
  rtl/ecm_pkg.sv \
  rtl/ecm_clock_gate.sv \
  rtl/ecm_alloc_rank_compare.sv \
  rtl/ecm_alloc_array.sv \
  rtl/ecm_alloc_pass.sv \
  rtl/ecm_alloc_response_fifo.sv \
  rtl/ecm_allocator.sv \
  tests/models/ICGx1_ASAP7_75t_R.v

ALLOC_UNIT_FILES = $(ALLOC_RTL_FILES) tests/unit/allocator/ecm_allocator_tb.sv
ALLOC_PASS_FILES = $(ALLOC_RTL_FILES) tests/unit/allocator/ecm_alloc_pass_tb.sv
ALLOC_CASES = tests/cases/allocator_cases.txt

# Run a test program and keep its log. It passes only with exit status 0 and
# a closing line that counts no failure. $(1) log name, $(2) command
define alloc_run
	@echo "running $(1)"
	@cd $(PROJECT_ROOT) && { $(2); } > $(ALLOC_BUILD)/$(1).log 2>&1; status=$$?; \
	  cat $(ALLOC_BUILD)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(1): exit status $$status"; exit 1; fi; \
	  if ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(ALLOC_BUILD)/$(1).log; then echo "$(1): no passing summary line"; exit 1; fi; \
	  echo "$(1): pass"
endef

.PHONY: alloc-unit alloc-unit-verilator alloc-unit-sim alloc-pass-verilator alloc-pass-sim alloc-sim-check alloc-cases-check
.PHONY: alloc-unit-8 alloc-unit-8-verilator alloc-unit-8-sim alloc-pass-8-verilator alloc-pass-8-sim

alloc-unit: alloc-unit-verilator alloc-unit-sim alloc-pass-verilator alloc-pass-sim alloc-unit-8

$(ALLOC_BUILD):
	mkdir -p $@

alloc-sim-check:
	@if [ -z '$(SIM_RUN)' ]; then echo "SIM_RUN is not set: include tools/tools.mk"; exit 1; fi

alloc-cases-check:
	@if [ ! -s $(PROJECT_ROOT)/$(ALLOC_CASES) ]; then echo "missing $(ALLOC_CASES): run model/gen_allocator_cases.py"; exit 1; fi

# Whole allocator: directed scenarios
alloc-unit-verilator: | $(ALLOC_BUILD)
	@echo "building the allocator unit test in Verilator"
	cd $(PROJECT_ROOT) && $(VERILATOR) $(ALLOC_VERILATOR_FLAGS) --top-module ecm_allocator_tb --Mdir $(ALLOC_BUILD)/unit_verilator $(ALLOC_UNIT_FILES) > $(ALLOC_BUILD)/unit_verilator_build.log 2>&1 || { cat $(ALLOC_BUILD)/unit_verilator_build.log; exit 1; }
	$(call alloc_run,unit_verilator,$(ALLOC_BUILD)/unit_verilator/Vecm_allocator_tb)

alloc-unit-sim: alloc-sim-check | $(ALLOC_BUILD)
	$(call alloc_run,unit_sim,$(SIM_RUN) --timescale 1ns/1ps --top-module ecm_allocator_tb $(ALLOC_UNIT_FILES))

# Allocation pass against the reference model's cases
alloc-pass-verilator: alloc-cases-check | $(ALLOC_BUILD)
	@echo "building the allocation pass test in Verilator"
	cd $(PROJECT_ROOT) && $(VERILATOR) $(ALLOC_VERILATOR_FLAGS) --top-module ecm_alloc_pass_tb --Mdir $(ALLOC_BUILD)/pass_verilator $(ALLOC_PASS_FILES) > $(ALLOC_BUILD)/pass_verilator_build.log 2>&1 || { cat $(ALLOC_BUILD)/pass_verilator_build.log; exit 1; }
	$(call alloc_run,pass_verilator,$(ALLOC_BUILD)/pass_verilator/Vecm_alloc_pass_tb +cases=$(ALLOC_CASES))

alloc-pass-sim: alloc-sim-check alloc-cases-check | $(ALLOC_BUILD)
	$(call alloc_run,pass_sim,$(SIM_RUN) --timescale 1ns/1ps --top-module ecm_alloc_pass_tb $(ALLOC_PASS_FILES) +cases=$(ALLOC_CASES))

# The same tests with the ranker of eight slots that the top uses. The window
# and the pass keep 16 slots, so the 8-row pass run covers the pass's parameter only.
alloc-unit-8: alloc-unit-8-verilator alloc-unit-8-sim alloc-pass-8-verilator alloc-pass-8-sim

alloc-unit-8-verilator: | $(ALLOC_BUILD)
	@echo "building the allocator unit test with a ranker of 8 slots in Verilator"
	cd $(PROJECT_ROOT) && $(VERILATOR) $(ALLOC_VERILATOR_FLAGS) -GRANK_SLOTS=8 --top-module ecm_allocator_tb --Mdir $(ALLOC_BUILD)/unit_8_verilator $(ALLOC_UNIT_FILES) > $(ALLOC_BUILD)/unit_8_verilator_build.log 2>&1 || { cat $(ALLOC_BUILD)/unit_8_verilator_build.log; exit 1; }
	$(call alloc_run,unit_8_verilator,$(ALLOC_BUILD)/unit_8_verilator/Vecm_allocator_tb)

alloc-unit-8-sim: alloc-sim-check | $(ALLOC_BUILD)
	$(call alloc_run,unit_8_sim,$(SIM_RUN) --timescale 1ns/1ps --top-module ecm_allocator_tb -G RANK_SLOTS=8 $(ALLOC_UNIT_FILES))

alloc-pass-8-verilator: alloc-cases-check | $(ALLOC_BUILD)
	@echo "building the allocation pass test with 8 rows in Verilator"
	cd $(PROJECT_ROOT) && $(VERILATOR) $(ALLOC_VERILATOR_FLAGS) -GROWS=8 --top-module ecm_alloc_pass_tb --Mdir $(ALLOC_BUILD)/pass_8_verilator $(ALLOC_PASS_FILES) > $(ALLOC_BUILD)/pass_8_verilator_build.log 2>&1 || { cat $(ALLOC_BUILD)/pass_8_verilator_build.log; exit 1; }
	$(call alloc_run,pass_8_verilator,$(ALLOC_BUILD)/pass_8_verilator/Vecm_alloc_pass_tb +cases=$(ALLOC_CASES))

alloc-pass-8-sim: alloc-sim-check alloc-cases-check | $(ALLOC_BUILD)
	$(call alloc_run,pass_8_sim,$(SIM_RUN) --timescale 1ns/1ps --top-module ecm_alloc_pass_tb -G ROWS=8 $(ALLOC_PASS_FILES) +cases=$(ALLOC_CASES))
