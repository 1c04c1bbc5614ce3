# Functional ECO 1: bad destination

# The released sources and layouts stay as they are. The ECO's sources are a patched copy in the build
# folder, synthesized with the released settings, and its layout is the released level's final database
# changed by flow/eco/functional_eco.tcl. ECO=eco1 selects it for sign-off and the targets.

ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ECO1_ROOT)/tools/eco.mk
ECO1_PATCHES = $(addprefix $(ECO1_ROOT)/eco/eco1/,rtl.patch tb.patch model.patch)
ECO1_DIR = $(BUILD_DIR)/eco1
ECO1_SOURCE = $(ECO1_DIR)/source
ECO1_SYNTH = $(ECO1_DIR)/synth
ECO1_VARIANT = $(FLOW_VARIANT)_eco1
ECO1_WORK = $(ECO1_DIR)/$(FLOW_VARIANT)
# The released level's results, named here rather than through RESULTS, which the targets and
# hand-off steps below set to the ECO's own results in their sub-make
ECO1_START = $(FLOW_DIR)/results/asap7/allier_ecm/$(FLOW_VARIANT)
ECO1_RESULTS = $(FLOW_DIR)/results/asap7/allier_ecm/$(ECO1_VARIANT)
ECO1_LOGS = $(FLOW_DIR)/logs/asap7/allier_ecm/$(ECO1_VARIANT)
ECO1_REPORTS = $(FLOW_DIR)/reports/asap7/allier_ecm/$(ECO1_VARIANT)
ECO1_STAMPS = $(ECO1_WORK)/stamps
ECO1_SCRIPTS = $(addprefix $(ECO1_ROOT)/flow/eco/,functional_eco.tcl eco_check.tcl functional_repair.tcl) \
	$(ECO_REPAIR_FILES)

# The flow's make on the ECO's own results
ECO1_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
	FLOW_VARIANT=$(ECO1_VARIANT) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' CORNERS='slow fast'

# The timing ECO after the functional one aims hold at the 6 ps that chip integration needs rather than
# the flow's 10 ps, because padding every endpoint of the released layout to 10 ps would add about 1,600
# hold buffers and reroute about 5,000 nets that the functional change never touched
ECO1_MARGINS = HOLD_SLACK_MARGIN=0 ECO_HOLD_MARGIN=6

# Liberty for the patch's simulation: every flavour at the slow corner, and the macros
ECO1_LIBERTY = $(foreach lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*),$(if $(findstring FAKE,$(lib))$(findstring _SRAM_,$(lib)),,$(lib))) \
	$(MACRO_LIBS)

.PHONY: eco1-source eco1-synth eco1-patch eco1-layout eco1-finish eco1-targets eco1-released-bench eco1-frozen eco1-bench \
	eco1-handoff

eco1-source: $(ECO1_SOURCE)/applied
eco1-synth: $(ECO1_SYNTH)/allier_ecm.v
eco1-patch: $(ECO1_WORK)/patch.txt
eco1-layout: $(ECO1_RESULTS)/5_route.odb
eco1-finish: $(ECO1_WORK)/allier_ecm_eco1_route.png

# Copy the released sources and apply the ECO's patches
ECO1_RELEASED = $(sort $(wildcard $(ECO1_ROOT)/rtl/*.sv $(ECO1_ROOT)/rtl/macros/*.sv $(ECO1_ROOT)/tb/* \
	$(ECO1_ROOT)/model/*.py $(ECO1_ROOT)/model/murphi/*) $(ECO1_ROOT)/tests/test_model.py \
	$(ECO1_ROOT)/tests/models/ICGx1_ASAP7_75t_R.v)

$(ECO1_DIR)/source.sha: FORCE
	$(call stamp,$@,$(ECO1_PATCHES) $(ECO1_RELEASED),eco1)

$(ECO1_SOURCE)/applied: $(ECO1_DIR)/source.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cd $(ECO1_ROOT) && cp -r --parents rtl tb model tests/test_model.py tests/models $(ECO1_SOURCE)/
	cd $(ECO1_SOURCE) && for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$(basename $$patch)"; patch -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, with the released script and settings
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))

$(ECO1_SYNTH)/synth.sha: $(ECO1_SOURCE)/applied $(PLATFORM_STAMP) FORCE
	$(call stamp,$@,$(ECO1_RTL) $(FUNC_SDC) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk $(PLATFORM_STAMP),$(SYNTH_EFFORT) $(DONT_USE))

$(ECO1_SYNTH)/allier_ecm.v: $(ECO1_SYNTH)/synth.sha $(PLATFORM_DIR)/config.mk
	rm -rf $(ECO1_SYNTH)/stages $(ECO1_SYNTH)/*.v $(ECO1_SYNTH)/*.rpt $(ECO1_SYNTH)/*.log
	cd $(PROJECT_ROOT) && env SYNTH_OUT=$(ECO1_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_TOP=allier_ecm \
		SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CELL_LIBS='$(CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
		SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_CELL_LEFS='$(CELL_LEFS)' \
		SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl SYNTH_DONT_USE='$(DONT_USE)' SYNTH_RTL_FILES='$(ECO1_RTL)' \
		SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
		$(SYNTH_RUN) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_UNMATCHED_MESSAGES)' $(ECO1_SYNTH)/synth.log; then \
		echo "eco1: FAIL a constraint matches nothing in synthesis"; rm -f $@; exit 1; fi
	@grep -E '$(SYNTH_SUMMARY_MESSAGES)' $(ECO1_SYNTH)/synth.log || true

# The patch: the gates that the changed RTL needs in the released level's netlist
# The patched RTL keeps each released function that the change extends on a net of its own, named
# *_released, so that the patch joins the new term behind the released logic
ECO1_JOIN_AT = _released(\\?\[[0-9]+\\?\])?$$

$(ECO1_STAMPS)/patch.sha: $(ECO1_SYNTH)/allier_ecm.v $(ECO1_START)/6_final.gds FORCE
	$(call stamp,$@,$(ECO1_SYNTH)/allier_ecm.v $(ECO1_START)/6_final.v $(ECO1_START)/6_final.def \
		$(PROJECT_ROOT)/scripts/eco_patch.py,eco1 $(ECO1_JOIN_AT))

$(ECO1_WORK)/patch.txt: $(ECO1_STAMPS)/patch.sha
	python3 -u $(PROJECT_ROOT)/scripts/eco_patch.py --routed $(ECO1_START)/6_final.v --def $(ECO1_START)/6_final.def \
		--synthesized $(ECO1_SYNTH)/allier_ecm.v --liberty $(ECO1_LIBERTY) --prefix eco1_ --join-at '$(ECO1_JOIN_AT)' \
		--out $@.new --report $(ECO1_WORK)/patch.rpt > $(ECO1_WORK)/patch.log 2>&1 \
		|| { grep -v 'eco_patch: changed' $(ECO1_WORK)/patch.log | tail -20; exit 1; }
	grep -E '^eco_patch: [0-9]+ (points|new gates)' $(ECO1_WORK)/patch.log
	mv $@.new $@

# The layout: the released final database with the patch, placed, scanned and routed, then the timing ECO
$(ECO1_STAMPS)/layout.sha: $(ECO1_WORK)/patch.txt FORCE
	$(call stamp,$@,$(ECO1_WORK)/patch.txt $(ECO1_START)/6_final.odb $(CONFIG_FILES) $(ECO1_SCRIPTS),$(THREADS) eco1 $(ECO1_MARGINS))

$(ECO1_RESULTS)/5_route.odb: $(ECO1_STAMPS)/layout.sha
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_START)/6_final.odb $(ECO1_RESULTS)/5_0_released.odb
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/5_0_released.sdc
	cp $(ECO1_START)/3_place.def $(ECO1_START)/allier_ecm_pins.csv $(ECO1_RESULTS)/
	cp $(ECO1_SYNTH)/allier_ecm.v $(ECO1_RESULTS)/1_2_yosys.v
	env ECO_PATCH=$(ECO1_WORK)/patch.txt ECO_PREFIX=eco1_ \
		ECO_CHAINS_IN=$(ECO1_START)/allier_ecm_scan_chains.txt ECO_CHAINS_OUT=$(ECO1_RESULTS)/allier_ecm_scan_chains.txt \
		$(ECO1_ORFS) run RUN_SCRIPT=$(ECO1_ROOT)/flow/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_0_functional_eco
	@grep -E '^functional_eco: ' $(ECO1_LOGS)/5_0_functional_eco.log | grep -v ' on .* beside '
	$(ECO1_ORFS) $(ECO1_MARGINS) run RUN_SCRIPT=$(ECO1_ROOT)/flow/eco/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check
	env ECO_PREFIX=eco1_ ECO_PATCH=$(ECO1_WORK)/patch.txt $(ECO_REPAIR_ENV) $(ECO1_ORFS) $(ECO1_MARGINS) run RUN_SCRIPT=$(ECO1_ROOT)/flow/eco/functional_repair.tcl \
		RUN_LOG_NAME_STEM=5_4_eco
	@test -f $@ -a -f $(ECO1_RESULTS)/5_route.sdc || { echo "eco1: FAIL the timing ECO wrote no database"; exit 1; }
	@touch $@

# Final database, DEF, extraction and GDS, and pictures of the routed design and of the new cells
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb
	rm -f $(ECO1_RESULTS)/6_* $(ECO1_REPORTS)/6_* $(ECO1_LOGS)/6_*
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO1_REPORTS)/6_final_summary.rpt $(ECO1_WORK)/allier_ecm_eco1_route.rpt
	cat $(ECO1_WORK)/allier_ecm_eco1_route.rpt

$(ECO1_WORK)/allier_ecm_eco1_route.png: $(ECO1_RESULTS)/6_final.gds $(PROJECT_ROOT)/flow/picture.tcl \
		$(PROJECT_ROOT)/flow/plan_picture.py
	cd $(ECO1_RESULTS) && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=6_final.def PICTURE=$@ \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/picture.tcl \
		> $(ECO1_LOGS)/6_picture.log 2>&1 || { tail -20 $(ECO1_LOGS)/6_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PROJECT_ROOT)/flow/plan_picture.py -rd def_file=$(ECO1_RESULTS)/6_final.def \
		-rd lefs="$(CELL_LEFS)" -rd picture=$(ECO1_WORK)/allier_ecm_eco1_cells.png \
		-rd highlight='^eco1_cell_|answer_bad_destination_q|walk_loopback_q' -rd highlight_label="cells of functional ECO 1" \
		> $(ECO1_LOGS)/6_eco_picture.log 2>&1 || { tail -20 $(ECO1_LOGS)/6_eco_picture.log; exit 1; }
	@grep 'marked cells' $(ECO1_LOGS)/6_eco_picture.log

# Targets of the ECO layout: the level's checks on its results, with the patched RTL for the reset check
eco1-targets: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory targets RESULTS=$(ECO1_RESULTS) LEVEL_SUFFIX=$(LEVEL_SUFFIX)_eco1 \
		FLOORPLAN_CHAINS=$(ECO1_START)/allier_ecm_scan_chains.txt \
		RESET_FILES='$(ECO1_RTL) $(addprefix $(ECO1_SOURCE)/,rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_R.v) tests/reset/allier_ecm_reset_tb.sv'

# The ECO's new testbench run on the released RTL, where it must fail
eco1-released-bench: $(ECO1_SOURCE)/applied
	@mkdir -p $(ECO1_DIR)/released_bench
	cd $(PROJECT_ROOT) && sed -e 's|^tb/|$(ECO1_SOURCE)/tb/|' tb/bench.f > $(ECO1_DIR)/released_bench/bench.f
	cd $(PROJECT_ROOT) && $(call SIMULATE,$(ECO1_DIR)/released_bench/bench.f,allier_ecm_tb,+test=bad_destination +period_ns=1.111) \
		> $(ECO1_DIR)/released_bench/bad_destination.log 2>&1; status=$$?; \
		grep -E 'BENCH (ERROR|FAIL|PASS)' $(ECO1_DIR)/released_bench/bad_destination.log | head -8; \
		if grep -q 'BENCH FAIL' $(ECO1_DIR)/released_bench/bad_destination.log || [ $$status -ne 0 ]; then \
			echo "eco1: the new run fails on the released RTL, as it must"; \
		else echo "eco1: FAIL the new run does not fail on the released RTL (exit status $$status)"; exit 1; fi

# Frozen exceptions of the ECO's sign-off configuration, from the patch and the layout's record
eco1-frozen: $(ECO1_RESULTS)/5_route.odb
	python3 $(PROJECT_ROOT)/scripts/eco_frozen.py --patch $(ECO1_WORK)/patch.txt \
		--record $(ECO1_RESULTS)/functional_eco_record.txt --toml $(PROJECT_ROOT)/signoff/$(LEVEL)_eco1.toml

# The patched sources in CI: sign-off's lock, design and bench checks on the ECO's configuration
eco1-bench: $(ECO1_SOURCE)/applied
	signoff run signoff/allier_ecm_eco1.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/eco1_bench

# Hand-off views of the ECO layout, written and read back as for the released levels
eco1-handoff: $(ECO1_WORK)/allier_ecm_eco1_route.png
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO1_RESULTS) LEVEL=$(LEVEL)_eco1 LEVEL_SUFFIX=$(LEVEL_SUFFIX)_eco1
