# allier_ecm layout flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR = $(PROJECT_ROOT)/build
PLATFORM_SOURCE ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR = $(BUILD_DIR)/platform7/asap7
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_DIR = $(BUILD_DIR)/flow
FLOW_VARIANT ?= base
# Level: the base block, or with FLOW_VARIANT=compact its compact derivative, each with its own results
LEVEL = allier_ecm$(if $(filter compact,$(FLOW_VARIANT)),_compact)
LEVEL_SUFFIX = $(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
VARIANT_DIR = $(FLOW_DIR)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
STAMPS = $(VARIANT_DIR)/stamps
PLATFORM_STAMP = $(BUILD_DIR)/platform7/platform.sha
SYNTH_STAMP = $(SYNTH_DIR)/synth.sha
RESULTS = $(FLOW_DIR)/results/asap7/allier_ecm/$(FLOW_VARIANT)
LOGS = $(FLOW_DIR)/logs/asap7/allier_ecm/$(FLOW_VARIANT)
REPORTS = $(FLOW_DIR)/reports/asap7/allier_ecm/$(FLOW_VARIANT)
TOP_LAYER = M7
FUNC_SDC = $(PROJECT_ROOT)/constraints/allier_ecm_func.sdc
FLOW_SDC = $(FUNC_SDC)
CONFIG = $(PROJECT_ROOT)/flow/config.mk
CONFIG_FILES = $(CONFIG) $(if $(filter compact,$(FLOW_VARIANT)),$(PROJECT_ROOT)/flow/compact.mk)
HOOKS = $(PROJECT_ROOT)/flow/hooks
FLOORPLAN_HOOKS = $(addprefix $(HOOKS)/,common.tcl check_constraints.tcl die_size.tcl floorplan.tcl pins.tcl \
	scan_swap.tcl macros.tcl check_macros.tcl tapcell.tcl pdn.tcl check_supplies.tcl)
PLACE_HOOKS = $(addprefix $(HOOKS)/,common.tcl check_constraints.tcl scan_stitch.tcl check_placed.tcl \
	report_place.tcl placed.tcl)
CTS_HOOKS = $(addprefix $(HOOKS)/,common.tcl cts_setup.tcl cts_repair.tcl)
GRT_HOOKS = $(addprefix $(HOOKS)/,grt_layers.tcl grt_check.tcl)
ROUTE_HOOKS = $(addprefix $(HOOKS)/,route_fill.tcl route_check.tcl)
ECO_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/eco/,eco_check.tcl eco.tcl eco_repair.tcl)
FINISH_HOOKS = $(addprefix $(HOOKS)/,final_drc.tcl final_timing.tcl)

# RTL sources from the design description, unless given on the command line
DESIGN_JSON = $(PROJECT_ROOT)/design.json
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
RTL_PATHS = $(abspath $(addprefix $(PROJECT_ROOT)/,$(filter-out /%,$(RTL_FILES))) $(filter /%,$(RTL_FILES)))

# Library views for synthesis: slow corner, RVT and LVT cells, then the macros
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,RVT LVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Cells left out: the platform's congested small cells, flip-flops without a scan twin, and clock gates,
# which only the RTL places. Synthesis leaves out the scan flip-flops too, which the scan step puts in.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
DONT_USE = $(LAYOUT_DONT_USE) SDF*

# The flow's own make, with the stage scripts called directly
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
	FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
ORFS_CORNERS = $(ORFS) CORNERS='slow fast'

.PHONY: platform synth floorplan place cts grt route eco finish power-sources FORCE
platform: $(PLATFORM_DIR)/config.mk
synth: $(SYNTH_DIR)/allier_ecm.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(VARIANT_DIR)/allier_ecm_place.png
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
finish: $(VARIANT_DIR)/allier_ecm_route.png

# Record the content of a stage's inputs. The record, and with it the stage, changes only when that content changes.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(basename $(notdir $(1))) changed"; fi
endef

# Seven-metal platform
$(PLATFORM_STAMP): FORCE
	$(call stamp,$(PLATFORM_STAMP),$(PROJECT_ROOT)/flow/platform7.tcl $(PLATFORM_SOURCE)/config.mk,$(PLATFORM_SOURCE) $(TOP_LAYER))

$(PLATFORM_DIR)/config.mk: $(PLATFORM_STAMP)
	rm -rf $(PLATFORM_DIR)
	tclsh $(PROJECT_ROOT)/flow/platform7.tcl $(PLATFORM_SOURCE) $(PLATFORM_DIR) $(TOP_LAYER)

# Synthesis
SYNTH_INPUTS = $(RTL_PATHS) $(FUNC_SDC) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk $(PLATFORM_STAMP)

$(SYNTH_STAMP): $(PLATFORM_STAMP) FORCE
	$(if $(RTL_FILES),,$(error flow: no RTL; give RTL_FILES or a design.json with its files))
	$(call stamp,$(SYNTH_STAMP),$(SYNTH_INPUTS),$(SYNTH_EFFORT) $(DONT_USE))

$(SYNTH_DIR)/allier_ecm.v: $(SYNTH_STAMP) $(PLATFORM_DIR)/config.mk
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/*.v $(SYNTH_DIR)/*.rpt $(SYNTH_DIR)/*.log
	cd $(PROJECT_ROOT) && env SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=allier_ecm \
		SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CELL_LIBS='$(CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
		SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_CELL_LEFS='$(CELL_LEFS)' \
		SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl SYNTH_DONT_USE='$(DONT_USE)' SYNTH_RTL_FILES='$(RTL_PATHS)' \
		SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
		$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_UNMATCHED_MESSAGES)' $(SYNTH_DIR)/synth.log; then \
		echo "flow: FAIL a constraint matches nothing in synthesis"; rm -f $@; exit 1; fi
	@grep -E '$(SYNTH_SUMMARY_MESSAGES)' $(SYNTH_DIR)/synth.log || true

# Floorplan: the synthesized netlist, keep-out, pins, scan flip-flops, macros, taps and power grid
FLOORPLAN_INPUTS = $(SYNTH_DIR)/allier_ecm.v $(FLOW_SDC) $(CONFIG_FILES) $(FLOORPLAN_HOOKS) $(PLATFORM_STAMP) \
	$(PROJECT_ROOT)/tools/tools.mk

$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/allier_ecm.v FORCE
	$(call stamp,$(STAMPS)/floorplan.sha,$(FLOORPLAN_INPUTS),$(THREADS) $(LAYOUT_DONT_USE))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(SYNTH_DIR)/allier_ecm.v
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/allier_ecm.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@if grep -E '$(LAYOUT_UNMATCHED_MESSAGES)' $(LOGS)/1_synth.log; then \
		echo "flow: FAIL a constraint matches nothing"; exit 1; fi
	$(ORFS) do-floorplan

# Placement: global placement, scan stitching, repair and detailed placement
$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(STAMPS)/place.sha,$(RESULTS)/2_floorplan.odb $(CONFIG_FILES) $(PLACE_HOOKS),$(THREADS) $(LAYOUT_DONT_USE))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	cp $(REPORTS)/3_place_summary.rpt $(VARIANT_DIR)/allier_ecm_place.rpt
	cp $(RESULTS)/allier_ecm_pins.csv $(VARIANT_DIR)/allier_ecm_pins.csv
	cat $(VARIANT_DIR)/allier_ecm_place.rpt

# Floorplan and scan check, and a picture of the placement
CHECK_INPUTS = $(RESULTS)/3_place.def $(CONFIG_FILES) $(PROJECT_ROOT)/scripts/check_floorplan.py $(PROJECT_ROOT)/flow/picture.tcl

$(STAMPS)/check.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(STAMPS)/check.sha,$(CHECK_INPUTS),$(THREADS))

$(VARIANT_DIR)/allier_ecm_place.png: $(STAMPS)/check.sha
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config $(CONFIG_FILES) \
		--pins $(RESULTS)/allier_ecm_pins.csv --chains $(RESULTS)/allier_ecm_scan_chains.txt \
		--platform $(PLATFORM_DIR)
	cd $(RESULTS) && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=3_place.def PICTURE=$@ \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/picture.tcl \
		> $(LOGS)/3_picture.log 2>&1 || { tail -20 $(LOGS)/3_picture.log; exit 1; }

# Clock tree, with the SRAM clocks hung on the register tree and timing repaired against the built tree
$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(STAMPS)/cts.sha,$(RESULTS)/3_place.odb $(CONFIG_FILES) $(FLOW_SDC) $(CTS_HOOKS),$(THREADS) $(LAYOUT_DONT_USE))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/4_* $(REPORTS)/4_* $(LOGS)/4_*
	$(ORFS_CORNERS) do-cts
	@grep -E '^cts_repair: setup' $(LOGS)/4_1_cts.log

# Global route, with repair on routed estimates and the antenna check
$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(STAMPS)/grt.sha,$(RESULTS)/4_cts.odb $(CONFIG_FILES) $(GRT_HOOKS),$(THREADS) $(LAYOUT_DONT_USE))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(REPORTS)/5_* $(REPORTS)/congestion*.rpt $(LOGS)/5_*
	$(ORFS_CORNERS) do-5_1_grt
	@grep -E '^grt_check: ' $(LOGS)/5_1_grt.log

# Detailed route, with fill ahead of it
$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(STAMPS)/route.sha,$(RESULTS)/5_1_grt.odb $(CONFIG_FILES) $(ROUTE_HOOKS),$(THREADS) $(LAYOUT_DONT_USE))

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sha $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(REPORTS)/5_route_drc* $(LOGS)/5_2_* $(LOGS)/5_3_*
	$(ORFS_CORNERS) do-5_2_route do-5_3_fillcell
	@grep -E '^route_check: ' $(LOGS)/5_2_route.log

# ECO on the routed design: a copy of it when extraction leaves nothing to fix
$(STAMPS)/eco.sha: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$(STAMPS)/eco.sha,$(RESULTS)/5_3_fillcell.odb $(CONFIG_FILES) $(ECO_SCRIPTS),$(THREADS) $(LAYOUT_DONT_USE) \
		$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(RESULTS)/5_route.odb: $(STAMPS)/eco.sha $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_route.* $(RESULTS)/5_4_* $(REPORTS)/5_4_* $(LOGS)/5_4_*
	$(ORFS_CORNERS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check
	$(ORFS_CORNERS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -f $@ -a -f $(RESULTS)/5_route.sdc || { echo "flow: FAIL the ECO wrote no database"; exit 1; }
	@touch $@

# Final database, DEF, extraction and GDS, and a picture of the routed design
$(STAMPS)/finish.sha: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(STAMPS)/finish.sha,$(RESULTS)/5_route.odb $(CONFIG_FILES) $(FINISH_HOOKS),$(THREADS) $(LAYOUT_DONT_USE))

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sha $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_* $(REPORTS)/6_* $(LOGS)/6_*
	$(ORFS_CORNERS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(REPORTS)/6_final_summary.rpt $(VARIANT_DIR)/allier_ecm_route.rpt
	cat $(VARIANT_DIR)/allier_ecm_route.rpt

$(VARIANT_DIR)/allier_ecm_route.png: $(RESULTS)/6_final.gds $(PROJECT_ROOT)/flow/picture.tcl
	cd $(RESULTS) && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=6_final.def PICTURE=$@ \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/picture.tcl \
		> $(LOGS)/6_picture.log 2>&1 || { tail -20 $(LOGS)/6_picture.log; exit 1; }

# Supply bumps for sign-off's IR analysis, from the final die
power-sources: $(RESULTS)/6_final.gds
	python3 $(PROJECT_ROOT)/scripts/power_sources.py --def $(RESULTS)/6_final.def --toml $(PROJECT_ROOT)/signoff/$(LEVEL).toml

FORCE:
