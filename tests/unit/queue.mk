# OPEN queue unit test

QUEUE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QUEUE_BUILD = $(QUEUE_ROOT)/build/queue
QUEUE_SEED ?= 1

QUEUE_FILES = \
  rtl/ecm_pkg.sv \
  rtl/ecm_clock_gate.sv \
  rtl/macros/fakeram7_64x256.sv \
  rtl/ecm_frame_sram.sv \
  rtl/ecm_queue_arbiter.sv \
  rtl/ecm_queue_checker.sv \
  rtl/ecm_queue_time_base.sv \
  rtl/ecm_queue_assembly.sv \
  rtl/ecm_queue_forwarder.sv \
  rtl/ecm_open_queue.sv \
  tests/models/ICGx1_ASAP7_75t_R.v \
  tests/unit/queue/ecm_open_queue_tb.sv

# Two threads at most, for the build and the run
QUEUE_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert -j 2 \
  --top-module ecm_open_queue_tb -Mdir $(QUEUE_BUILD)/verilator

# Pass only on exit status 0 and a summary line with no failure
define queue_check
	if [ $$status -ne 0 ]; then echo "$(1): exit status $$status"; exit 1; fi; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(QUEUE_BUILD)/$(1).log || { echo "$(1): no passing summary line"; exit 1; }; \
	  echo "$(1): pass"
endef

.PHONY: queue-unit queue-unit-verilator queue-unit-sim queue-sim-check

queue-unit: queue-unit-verilator queue-unit-sim

$(QUEUE_BUILD):
	mkdir -p $@

queue-unit-verilator: | $(QUEUE_BUILD)
	@echo "building the queue unit test in Verilator"
	cd $(QUEUE_ROOT) && verilator $(QUEUE_VERILATOR_FLAGS) $(QUEUE_FILES) > $(QUEUE_BUILD)/verilator_build.log 2>&1 \
	  || { cat $(QUEUE_BUILD)/verilator_build.log; exit 1; }
	@echo "running the queue unit test in Verilator, seed $(QUEUE_SEED)"
	@cd $(QUEUE_ROOT) && $(QUEUE_BUILD)/verilator/Vecm_open_queue_tb +verilator+seed+$(QUEUE_SEED) \
	  > $(QUEUE_BUILD)/queue_verilator.log 2>&1; status=$$?; cat $(QUEUE_BUILD)/queue_verilator.log; \
	  $(call queue_check,queue_verilator)

queue-sim-check:
	@if [ -z '$(SIM_RUN)' ]; then echo "SIM_RUN is not set: include tools/tools.mk"; exit 1; fi

queue-unit-sim: queue-sim-check | $(QUEUE_BUILD)
	@echo "running the queue unit test in the simulator, seed $(QUEUE_SEED)"
	@cd $(QUEUE_ROOT) && $(SIM_RUN) --timescale 1ns/1ps $(QUEUE_FILES) --top ecm_open_queue_tb --seed $(QUEUE_SEED) \
	  > $(QUEUE_BUILD)/queue_sim.log 2>&1; status=$$?; cat $(QUEUE_BUILD)/queue_sim.log; \
	  $(call queue_check,queue_sim)
