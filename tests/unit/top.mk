# Top-level unit tests

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD = $(PROJECT_ROOT)/build/top
VERILATOR ?= verilator
PYTHON ?= python3

# Verilator is built and run with two threads at most
TOP_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2

# The APB unit test also runs the block's assertions
TOP_APB_VERILATOR_FLAGS = $(TOP_VERILATOR_FLAGS) --assert

TOP_GATE_FILES = \
  rtl/ecm_clock_gate.sv \
  tests/models/ICGx1_ASAP7_75t_R.v \
  tests/unit/top/ecm_clock_gate_tb.sv

TOP_APB_FILES = \
  rtl/ecm_pkg.sv \
  rtl/ecm_sync.sv \
  rtl/ecm_reset_sync.sv \
  rtl/ecm_apb.sv \
  tests/unit/top/ecm_apb_tb.sv

# The whole design, in the order of design.json
TOP_DESIGN_FILES = $(shell cd $(PROJECT_ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SMOKE_FILES = \
  $(TOP_DESIGN_FILES) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/macros/*.sv)) \
  tests/models/ICGx1_ASAP7_75t_R.v \
  tests/unit/top/allier_ecm_smoke_tb.sv
TOP_BREAK_FILES = $(filter-out %_smoke_tb.sv,$(TOP_SMOKE_FILES)) tests/unit/top/allier_ecm_break_tb.sv

# Run a test program and keep its log. It passes only with exit status 0
# and a closing line that counts no failure. $(1) log name, $(2) command
define top_run
	@echo "running $(1)"
	@cd $(PROJECT_ROOT) && { $(2); } > $(TOP_BUILD)/$(1).log 2>&1; status=$$?; \
	  cat $(TOP_BUILD)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(1): exit status $$status"; exit 1; fi; \
	  if ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(TOP_BUILD)/$(1).log; then echo "$(1): no passing summary line"; exit 1; fi; \
	  echo "$(1): pass"
endef

.PHONY: top-unit top-unit-verilator top-unit-sim top-gate-verilator top-gate-sim top-smoke top-smoke-verilator top-smoke-sim top-sim-check top-smoke-files
.PHONY: top-break top-break-verilator top-break-sim

$(TOP_BUILD):
	mkdir -p $@

top-sim-check:
	@if [ -z '$(SIM_RUN)' ]; then echo "SIM_RUN is not set: include tools/tools.mk"; exit 1; fi

# Unit tests of ecm_apb and of the clock gate model
top-unit: top-gate-verilator top-gate-sim top-unit-verilator top-unit-sim

top-gate-verilator: | $(TOP_BUILD)
	@echo "building the clock gate test in Verilator"
	cd $(PROJECT_ROOT) && $(VERILATOR) $(TOP_VERILATOR_FLAGS) --top-module ecm_clock_gate_tb --Mdir $(TOP_BUILD)/gate_verilator $(TOP_GATE_FILES) > $(TOP_BUILD)/gate_verilator_build.log 2>&1 || { cat $(TOP_BUILD)/gate_verilator_build.log; exit 1; }
	$(call top_run,gate_verilator,$(TOP_BUILD)/gate_verilator/Vecm_clock_gate_tb)

top-gate-sim: top-sim-check | $(TOP_BUILD)
	$(call top_run,gate_sim,$(SIM_RUN) --timescale 1ns/1ps --top-module ecm_clock_gate_tb $(TOP_GATE_FILES))

top-unit-verilator: | $(TOP_BUILD)
	@echo "building the ecm_apb unit test in Verilator"
	cd $(PROJECT_ROOT) && $(VERILATOR) $(TOP_APB_VERILATOR_FLAGS) --top-module ecm_apb_tb --Mdir $(TOP_BUILD)/apb_verilator $(TOP_APB_FILES) > $(TOP_BUILD)/apb_verilator_build.log 2>&1 || { cat $(TOP_BUILD)/apb_verilator_build.log; exit 1; }
	$(call top_run,apb_verilator,$(TOP_BUILD)/apb_verilator/Vecm_apb_tb)

top-unit-sim: top-sim-check | $(TOP_BUILD)
	$(call top_run,apb_sim,$(SIM_RUN) --timescale 1ns/1ps --top-module ecm_apb_tb $(TOP_APB_FILES))

# Smoke test of the whole top, once every unit is in rtl/
top-smoke: top-smoke-verilator top-smoke-sim

top-smoke-files:
	@cd $(PROJECT_ROOT) && missing=""; for file in $(TOP_SMOKE_FILES); do [ -f $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "missing files:$$missing"; exit 1; fi; \
	  if [ -z "$(TOP_DESIGN_FILES)" ]; then echo "design.json lists no files"; exit 1; fi; \
	  for file in rtl/*.sv; do case " $(TOP_DESIGN_FILES) " in *" $$file "*) ;; *) missing="$$missing $$file";; esac; done; \
	  if [ -n "$$missing" ]; then echo "rtl files missing from design.json:$$missing"; exit 1; fi

top-smoke-verilator: top-smoke-files | $(TOP_BUILD)
	@echo "building the top in Verilator"
	cd $(PROJECT_ROOT) && $(VERILATOR) $(TOP_VERILATOR_FLAGS) --top-module allier_ecm_smoke_tb --Mdir $(TOP_BUILD)/smoke_verilator $(TOP_SMOKE_FILES) > $(TOP_BUILD)/smoke_verilator_build.log 2>&1 || { cat $(TOP_BUILD)/smoke_verilator_build.log; exit 1; }
	$(call top_run,smoke_verilator,$(TOP_BUILD)/smoke_verilator/Vallier_ecm_smoke_tb)

top-smoke-sim: top-sim-check top-smoke-files | $(TOP_BUILD)
	$(call top_run,smoke_sim,$(SIM_RUN) --timescale 1ns/1ps --top-module allier_ecm_smoke_tb $(TOP_SMOKE_FILES))

# Breaks of a connection around its grant and frame, with the design's assertions on
top-break: top-break-verilator top-break-sim

top-break-verilator: top-smoke-files | $(TOP_BUILD)
	@echo "building the break test in Verilator"
	cd $(PROJECT_ROOT) && $(VERILATOR) $(TOP_VERILATOR_FLAGS) --assert --top-module allier_ecm_break_tb --Mdir $(TOP_BUILD)/break_verilator $(TOP_BREAK_FILES) > $(TOP_BUILD)/break_verilator_build.log 2>&1 || { cat $(TOP_BUILD)/break_verilator_build.log; exit 1; }
	$(call top_run,break_verilator,$(TOP_BUILD)/break_verilator/Vallier_ecm_break_tb)

top-break-sim: top-sim-check top-smoke-files | $(TOP_BUILD)
	$(call top_run,break_sim,$(SIM_RUN) --timescale 1ns/1ps --top-module allier_ecm_break_tb $(TOP_BREAK_FILES))
