# Checks of the targets outside the sign-off command

ifndef RESULTS
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/flow/flow.mk
endif

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TARGETS_BUILD = $(TARGETS_ROOT)/build/checks/targets$(LEVEL_SUFFIX)
TARGETS_MAKE = $(MAKE) --no-print-directory -C $(TARGETS_ROOT) -f $(abspath $(firstword $(MAKEFILE_LIST)))
TARGET_NAMES = vt-share gds-layers floorplan floorplan-final scan-check reset-check

# Vt mix
VT_NETLIST ?= $(RESULTS)/6_final.v
VT_SLVT_LIMIT = 25
VT_COMMAND = python3 $(TARGETS_ROOT)/scripts/check_vt_share.py --netlist $(VT_NETLIST) --limit $(VT_SLVT_LIMIT)
VT_FIGURE = sed -nE 's/^check_vt_share: (PASS|FAIL) //p' $$log | tail -n 1

# GDS layers
# The layer numbers above M7 come from the installed kit's KLayout technology, because the seven-metal
# platform's copy no longer names them.
GDS_FILE ?= $(RESULTS)/6_final.gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_KIT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout
GDS_COMMAND = $(GDS_PYTHON) $(TARGETS_ROOT)/scripts/check_gds_layers.py --gds $(GDS_FILE) \
  --lyt $(GDS_KIT_TECH)/asap7.lyt --lyp $(GDS_KIT_TECH)/asap7.lyp --top-metal M7
GDS_FIGURE = sed -nE 's/^check_gds_layers: (PASS|FAIL) //p' $$log | tail -n 1

# Floorplan and scan targets, on the placed and on the final DEF
# On the final DEF the utilization may have grown by the tree and repair buffers, and the keep-out's
# routing blockages are gone, so the wiring inside it is checked in their place.
# An ECO's placed DEF is its released level's, whose chains are the released ones (FLOORPLAN_CHAINS).
FLOORPLAN_DEF ?= $(RESULTS)/3_place.def
FLOORPLAN_FINAL_DEF ?= $(RESULTS)/6_final.def
FLOORPLAN_CHAINS ?= $(RESULTS)/allier_ecm_scan_chains.txt
floorplan_command = python3 $(TARGETS_ROOT)/scripts/check_floorplan.py --stage $(1) --def $(2) \
  --config $(CONFIG_FILES) --platform $(PLATFORM_DIR) \
  --pins $(RESULTS)/allier_ecm_pins.csv --chains $(3)
floorplan_figure = grep -q '^check_floorplan: \(PASS\|FAIL\)' $$log && \
  echo "$$(grep -c '^check_floorplan: PASS .*:' $$log) items passed, $$(grep -c '^check_floorplan: FAIL .*:' $$log) failed," \
  "$$(grep -c '^check_floorplan: NOT CHECKED .*:' $$log) not checked," \
  "$$(sed -nE 's/^check_floorplan: (PASS|FAIL) utilization: ([0-9.]+%).*/utilization \2/p' $$log) in $(notdir $(1))"

# Scan shift and reset
SCAN_COMMAND = $(TARGETS_MAKE) scan-check
SCAN_FIGURE = sed -nE 's/^scan-check: (PASS|FAIL) //p' $$log | tail -n 1
RESET_COMMAND = $(TARGETS_MAKE) reset-check
RESET_FIGURE = grep -q '^reset-check: pass$$' $$log && sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$$/\1 control-output checks passed, \2 failed/p' $$log

.PHONY: targets

# Run one check with its log, and add its line to the summary: $(call target_check,NAME,COMMAND,FIGURE)
# A check passes with exit status 0 and a result line in its log.
define target_check
	@echo "targets: running $(1)"
	@log=$(TARGETS_BUILD)/$(1).log; \
	  { $(2); echo $$? > $$log.status; } 2>&1 | tee $$log; \
	  status=$$(cat $$log.status); figure=$$($(3)); \
	  if [ "$$status" = 0 ] && [ -n "$$figure" ]; then result=PASS; else result=FAIL; fi; \
	  [ -n "$$figure" ] || figure="no result line (exit status $$status)"; \
	  printf 'targets: %-11s %s %s\n' '$(1)' "$$result" "$$figure" >> $(TARGETS_BUILD)/summary.txt
endef

# Run every check, then judge them together
targets:
	@mkdir -p $(TARGETS_BUILD)
	@rm -f $(TARGETS_BUILD)/*.log $(TARGETS_BUILD)/*.status $(TARGETS_BUILD)/summary.txt
	$(call target_check,vt-share,$(VT_COMMAND),$(VT_FIGURE))
	$(call target_check,gds-layers,$(GDS_COMMAND),$(GDS_FIGURE))
	$(call target_check,floorplan,$(call floorplan_command,placed,$(FLOORPLAN_DEF),$(FLOORPLAN_CHAINS)),$(call floorplan_figure,$(FLOORPLAN_DEF)))
	$(call target_check,floorplan-final,$(call floorplan_command,final,$(FLOORPLAN_FINAL_DEF),$(RESULTS)/allier_ecm_scan_chains.txt),$(call floorplan_figure,$(FLOORPLAN_FINAL_DEF)))
	$(call target_check,scan-check,$(SCAN_COMMAND),$(SCAN_FIGURE))
	$(call target_check,reset-check,$(RESET_COMMAND),$(RESET_FIGURE))
	@echo "targets: summary"
	@cat $(TARGETS_BUILD)/summary.txt
	@total=$(words $(TARGET_NAMES)); lines=$$(grep -c '^targets: ' $(TARGETS_BUILD)/summary.txt); \
	  passed=$$(grep -c '^targets: [a-z-]* *PASS ' $(TARGETS_BUILD)/summary.txt); \
	  if [ "$$lines" -ne "$$total" ] || [ "$$passed" -ne "$$total" ]; then \
	    echo "targets: FAIL $$passed of $$total checks passed"; exit 1; fi; \
	  echo "targets: PASS $$total of $$total checks"
