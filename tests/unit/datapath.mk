# Data path unit test

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DATAPATH_BUILD = $(PROJECT_ROOT)/build/datapath
VERILATOR ?= verilator

# Verilator builds with two threads at most
DATAPATH_VERILATOR_FLAGS = --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 2

DATAPATH_FILES = \
  rtl/ecm_pkg.sv \
  tests/models/ICGx1_ASAP7_75t_R.v \
  rtl/ecm_clock_gate.sv \
  rtl/macros/fakeregfile_128x64.sv \
  rtl/ecm_matcher_sram.sv \
  rtl/ecm_rate_matcher.sv \
  rtl/ecm_rate_matcher_pair.sv \
  rtl/ecm_crossbar.sv \
  tests/unit/datapath/datapath_tb.sv

# Run the testbench and keep its log. It passes only with exit status 0 and
# a closing line that counts no failure. $(1) log name, $(2) command
define datapath_run
	@echo "running $(1)"
	@cd $(PROJECT_ROOT) && { $(2); } > $(DATAPATH_BUILD)/$(1).log 2>&1; status=$$?; \
	  cat $(DATAPATH_BUILD)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(1): exit status $$status"; exit 1; fi; \
	  if ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(DATAPATH_BUILD)/$(1).log; then echo "$(1): no passing summary line"; exit 1; fi; \
	  echo "$(1): pass"
endef

.PHONY: datapath-unit datapath-unit-verilator datapath-unit-sim datapath-sim-check

datapath-unit: datapath-unit-verilator datapath-unit-sim

$(DATAPATH_BUILD):
	mkdir -p $@

datapath-sim-check:
	@if [ -z '$(SIM_RUN)' ]; then echo "SIM_RUN is not set: include tools/tools.mk"; exit 1; fi

datapath-unit-verilator: | $(DATAPATH_BUILD)
	@echo "building the data path unit test in Verilator"
	cd $(PROJECT_ROOT) && $(VERILATOR) $(DATAPATH_VERILATOR_FLAGS) --top-module datapath_tb --Mdir $(DATAPATH_BUILD)/verilator $(DATAPATH_FILES) > $(DATAPATH_BUILD)/verilator_build.log 2>&1 || { cat $(DATAPATH_BUILD)/verilator_build.log; exit 1; }
	$(call datapath_run,datapath_verilator,$(DATAPATH_BUILD)/verilator/Vdatapath_tb)

datapath-unit-sim: datapath-sim-check | $(DATAPATH_BUILD)
	$(call datapath_run,datapath_sim,$(SIM_RUN) --timescale 1ns/1ps --top-module datapath_tb $(DATAPATH_FILES))
