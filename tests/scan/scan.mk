# Scan shift simulation

ifndef RESULTS
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)/flow/flow.mk
endif

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_BUILD = $(SCAN_ROOT)/build/checks/scan$(LEVEL_SUFFIX)
NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(RESULTS)/3_place.v)
SCAN_CHAIN_FILE ?= $(RESULTS)/allier_ecm_scan_chains.txt
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = $(SCAN_ROOT)/tests/models/ICGx1_ASAP7_75t_R.v $(SCAN_ROOT)/rtl/macros/fakeram7_64x256.sv \
  $(SCAN_ROOT)/rtl/macros/fakeregfile_128x64.sv
SCAN_BENCH = $(SCAN_ROOT)/tests/scan/allier_ecm_scan_tb.sv
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 900

.PHONY: scan-check

# Pass only on exit status 0, a passing line for every chain and no failure line
scan-check:
	@test -n '$(value SIMULATE)' || { echo "scan-check: FAIL SIMULATE is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@rm -f $(SCAN_BUILD)/scan.f $(SCAN_BUILD)/setup.log $(SCAN_BUILD)/scan.log
	@echo "scan-check: netlist $(NETLIST)"
	@python3 $(SCAN_ROOT)/tests/scan/scan_setup.py --netlist $(NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --kit $(SCAN_CELL_MODELS) --models $(SCAN_MODELS) --bench $(SCAN_BENCH) --out $(SCAN_BUILD) \
	  > $(SCAN_BUILD)/setup.log 2>&1; status=$$?; cat $(SCAN_BUILD)/setup.log; \
	  if [ $$status -ne 0 ]; then echo "scan-check: FAIL no simulation set-up for $(notdir $(NETLIST))"; exit 1; fi
	@echo "scan-check: simulating, seed $(SCAN_SEED), at most $(SCAN_TIMEOUT_S) s"
	@cd $(SCAN_BUILD) && timeout $(SCAN_TIMEOUT_S) $(call SIMULATE,scan.f,allier_ecm_scan_tb,+seed=$(SCAN_SEED)) \
	  > scan.log 2>&1; status=$$?; cat scan.log; \
	  passed=$$(grep -c '^PASS chain' scan.log); \
	  if [ $$status -ne 0 ] || [ $$passed -ne 8 ] || grep -q '^FAIL' scan.log || ! grep -Eq '^8 passed, 0 failed$$' scan.log; then \
	    echo "scan-check: FAIL $$passed of 8 chains passed in $(notdir $(NETLIST)), simulator exit status $$status"; exit 1; fi; \
	  flops=$$(sed -nE 's/^scan_setup: ([0-9]+) flip-flops on.*/\1/p' setup.log); \
	  echo "scan-check: PASS 8 of 8 chains, $$flops flip-flops, in $(notdir $(NETLIST))"
