# Hand-off views

ifndef RESULTS
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flow.mk
endif

# The views can be written from a copy of the final results, for example HANDOFF_RESULTS=build/handoff_src
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_SOURCE = $(abspath $(HANDOFF_RESULTS))
HANDOFF_DIR = $(BUILD_DIR)/handoff$(LEVEL_SUFFIX)
HANDOFF_WORK = $(BUILD_DIR)/handoff_work$(LEVEL_SUFFIX)
HANDOFF_THREADS = 4
HANDOFF_TCL = $(PROJECT_ROOT)/flow/handoff.tcl
HANDOFF_MODEL_SDC = $(PROJECT_ROOT)/constraints/allier_ecm_model.sdc
HANDOFF_MODES = func shift
HANDOFF_SIGNOFF = $(PROJECT_ROOT)/signoff/$(LEVEL).toml
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_CORNERS = ss tt ff
HANDOFF_INPUTS = $(addprefix $(HANDOFF_SOURCE)/,6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef \
	allier_ecm_pins.csv)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/allier_ecm,.gds .def .v _synth.v .lef _func.sdc _shift.sdc _pins.csv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_READBACK = $(HANDOFF_DIR)/allier_ecm_readback.txt
HANDOFF_MANIFEST = $(HANDOFF_DIR)/allier_ecm_manifest.txt

# Platform library list of each corner
HANDOFF_LIB_LIST_ss = WC
HANDOFF_LIB_LIST_tt = TC
HANDOFF_LIB_LIST_ff = BC

# Print a setting as the flow's configuration and the platform give it: $(call handoff_setting,EXPRESSION)
handoff_setting = env -u MAKEFLAGS -u MFLAGS $(MAKE) -s --no-print-directory -f $(CONFIG) -f $(PLATFORM_DIR)/config.mk \
	DESIGN_CONFIG=$(CONFIG) --eval 'handoff-setting: ; @echo $(1)' handoff-setting

# Print the cell and macro libraries of one corner: $(call handoff_libs,LIST)
handoff_libs = $(call handoff_setting,$$($(1)_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS))

# Run one layout session, which fails on an error or on a name that matches nothing:
# $(call layout_session,LOG,SCRIPT,VARIABLES)
define layout_session
	cd $(HANDOFF_WORK) && env $(3) $(LAYOUT_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(2) > $(1) 2>&1 \
		|| { tail -20 $(1); echo "handoff: FAIL session, see $(1)"; exit 1; }; \
	if grep -E '$(LAYOUT_UNMATCHED_MESSAGES)' $(1); then echo "handoff: FAIL a name matches nothing, see $(1)"; exit 1; fi
endef

# The same for one step of the views' script: $(call handoff_session,LOG,VARIABLES)
handoff_session = $(call layout_session,$(1),$(HANDOFF_TCL),$(2) HANDOFF_ODB=$(HANDOFF_SOURCE)/6_final.odb)

# Check that a mode's constraints stand alone and that every port delay but the resets' has a reference pin:
# $(call handoff_sdc_check,FILE)
define handoff_sdc_check
	@found=$$(grep -nE '(^|[;[])[[:space:]]*(source|read_sdc)([[:space:]]|$$)' $(1) | grep -v '^[0-9]*:[[:space:]]*#' | head -5); \
		test -z "$$found" || { echo "$$found"; echo "handoff: FAIL $(notdir $(1)) reads another file"; exit 1; }
	@found=$$(grep -nE '(^|[[:space:]"{=])~?/[[:alnum:]_.]' $(1) | head -5); \
		test -z "$$found" || { echo "$$found"; echo "handoff: FAIL $(notdir $(1)) names a path of this machine"; exit 1; }
	@found=$$(grep -E '^set_(input|output)_delay' $(1) | grep -v -- '-reference_pin' | grep -vE '\{(rst_n|presetn)\}' | head -5); \
		test -z "$$found" || { echo "$$found"; echo "handoff: FAIL $(notdir $(1)) has port delays without a reference pin"; exit 1; }
endef

# Title and reference of each mode's constraints
HANDOFF_SDC_TITLE_func = $(LEVEL) functional mode, final layout
HANDOFF_SDC_TITLE_shift = $(LEVEL) scan shift mode, final layout
HANDOFF_SDC_REFERENCE = "\# Port delays count from the clock's arrival at the register clock pin given with -reference_pin," \
	"\# which is the register of that clock nearest the mean arrival over all its registers in this layout." \
	"\# The resets' delays (rst_n, presetn) have no reference pin and count from the clock's edge at its port."

.PHONY: handoff
.NOTPARALLEL: $(HANDOFF_MANIFEST) $(HANDOFF_READBACK)

handoff: $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_MANIFEST)
	@echo "handoff: views written to $(HANDOFF_DIR), read back in $(notdir $(HANDOFF_READBACK))"

# The final views of the flow are written together with its GDS
ifeq ($(HANDOFF_SOURCE),$(abspath $(RESULTS)))
$(filter-out %.gds,$(HANDOFF_INPUTS)) $(RESULTS)/1_2_yosys.v: $(RESULTS)/6_final.gds ;
endif

# Copies of the final layout, netlist and pin order
$(HANDOFF_DIR)/allier_ecm.%: $(HANDOFF_SOURCE)/6_final.%
	@test -s $< || { echo "handoff: FAIL $< is missing or empty"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/allier_ecm_pins.csv: $(HANDOFF_SOURCE)/allier_ecm_pins.csv
	@mkdir -p $(HANDOFF_DIR)
	@test $$(tail -n +2 $< | wc -l) -gt 0 || { echo "handoff: FAIL $< lists no pins"; exit 1; }
	cp $< $@

# Synthesized netlist, which must be the one that sign-off names
$(HANDOFF_DIR)/allier_ecm_synth.v: $(HANDOFF_SOURCE)/1_2_yosys.v $(HANDOFF_SIGNOFF)
	@mkdir -p $(HANDOFF_DIR)
	@synth=$$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["synth"])' $(HANDOFF_SIGNOFF)) \
		&& cd $(PROJECT_ROOT) && cmp -s $< $$synth \
		|| { echo "handoff: FAIL $< is not the synthesized netlist that $(notdir $(HANDOFF_SIGNOFF)) names"; exit 1; }
	cp $< $@

# Constraints of each mode as they apply to the final layout, at the slow corner
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/allier_ecm_$(mode).sdc): $(HANDOFF_DIR)/allier_ecm_%.sdc: \
		$(PROJECT_ROOT)/constraints/allier_ecm_%.sdc $(HANDOFF_INPUTS) $(HANDOFF_TCL) $(CONFIG)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@rm -f $@ $(HANDOFF_WORK)/allier_ecm_$*.sdc
	@echo "handoff: $* constraints, in $(HANDOFF_WORK)/constraints_$*.log"
	@libs="$$($(call handoff_libs,$(HANDOFF_LIB_LIST_ss)))" && test -n "$$libs" \
		|| { echo "handoff: FAIL no libraries for the ss corner"; exit 1; }; \
	$(call handoff_session,$(HANDOFF_WORK)/constraints_$*.log,HANDOFF_STEP=constraints HANDOFF_CORNER=ss HANDOFF_LIBS="$$libs" \
		HANDOFF_SPEF=$(HANDOFF_SOURCE)/6_final.spef HANDOFF_SDC=$< HANDOFF_OUTPUT=$(HANDOFF_WORK)/allier_ecm_$*.sdc)
	@grep '^handoff: ' $(HANDOFF_WORK)/constraints_$*.log
	@grep -q '^create_clock -name core ' $(HANDOFF_WORK)/allier_ecm_$*.sdc && grep -q '^create_clock -name apb ' $(HANDOFF_WORK)/allier_ecm_$*.sdc \
		|| { echo "handoff: FAIL the $* constraints define no core and apb clocks"; exit 1; }
	@{ echo '# $(HANDOFF_SDC_TITLE_$*)'; echo; printf '%s\n' $(HANDOFF_SDC_REFERENCE); echo; \
		cat $(HANDOFF_WORK)/allier_ecm_$*.sdc; } > $@.new
	$(call handoff_sdc_check,$@.new)
	@mv $@.new $@

# Timing model and parasitics of one corner, each corner in a session of its own
# The platform has one set of extraction rules for every corner, so each corner's SPEF is a copy of the
# flow's extraction.
$(HANDOFF_DIR)/allier_ecm_%.lib $(HANDOFF_DIR)/allier_ecm_%.spef: $(HANDOFF_INPUTS) $(HANDOFF_MODEL_SDC) $(HANDOFF_TCL) \
		$(CONFIG)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@rm -f $(HANDOFF_DIR)/allier_ecm_$*.lib $(HANDOFF_DIR)/allier_ecm_$*.spef $(HANDOFF_WORK)/allier_ecm_$*.lib
	@test "$$(grep -c '^DensityModel' $(HANDOFF_RULES))" = 1 \
		|| { echo "handoff: FAIL the extraction rules hold more than one corner, so each needs its own extraction"; exit 1; }
	@grep -q '^\*D_NET' $(HANDOFF_SOURCE)/6_final.spef || { echo "handoff: FAIL 6_final.spef holds no nets"; exit 1; }
	@echo "handoff: $* timing model, in $(HANDOFF_WORK)/model_$*.log"
	@libs="$$($(call handoff_libs,$(HANDOFF_LIB_LIST_$*)))" && test -n "$$libs" \
		|| { echo "handoff: FAIL no libraries for the $* corner"; exit 1; }; \
	$(call handoff_session,$(HANDOFF_WORK)/model_$*.log,HANDOFF_STEP=model HANDOFF_CORNER=$* HANDOFF_LIBS="$$libs" \
		HANDOFF_SPEF=$(HANDOFF_SOURCE)/6_final.spef HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_OUTPUT=$(HANDOFF_WORK)/allier_ecm_$*.lib)
	@grep '^handoff: ' $(HANDOFF_WORK)/model_$*.log
	@grep -q 'timing_type : setup_rising' $(HANDOFF_WORK)/allier_ecm_$*.lib && grep -q 'timing_type : rising_edge' $(HANDOFF_WORK)/allier_ecm_$*.lib \
		|| { echo "handoff: FAIL the $* model has no setup or clock-to-output arc"; exit 1; }
	cp $(HANDOFF_SOURCE)/6_final.spef $(HANDOFF_DIR)/allier_ecm_$*.spef
	cp $(HANDOFF_WORK)/allier_ecm_$*.lib $(HANDOFF_DIR)/allier_ecm_$*.lib

# Abstract
$(HANDOFF_WORK)/allier_ecm.lef: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_TCL)
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@echo "handoff: abstract, in $(HANDOFF_WORK)/abstract.log"
	@$(call handoff_session,$(HANDOFF_WORK)/abstract.log,HANDOFF_STEP=abstract HANDOFF_OUTPUT=$@)
	@grep '^handoff: ' $(HANDOFF_WORK)/abstract.log

# Check that the abstract has every pin and nothing but M1 to M7
$(HANDOFF_DIR)/allier_ecm.lef: $(HANDOFF_WORK)/allier_ecm.lef $(HANDOFF_DIR)/allier_ecm_pins.csv
	@awk '/^ *LAYER / { layer = $$2; sub(/;$$/, "", layer); if (layer !~ /^M[1-7]$$/) { print "handoff: FAIL layer " layer " in the abstract, line " NR; bad = 1 } } \
		END { exit bad }' $< || exit 1
	@pins=$$(grep -c '^ *PIN ' $<); ports=$$(tail -n +2 $(HANDOFF_DIR)/allier_ecm_pins.csv | wc -l); \
		supplies=$$(grep -c '^ *USE \(POWER\|GROUND\) *;' $<); obstructions=$$(grep -c '^ *OBS *$$' $<); \
		echo "handoff: abstract with $$pins pins ($$ports signal, $$supplies supply) and $$obstructions obstruction block"; \
		test $$pins = $$((ports + supplies)) -a $$supplies -gt 0 -a $$obstructions = 1 \
		|| { echo "handoff: FAIL the abstract's pins differ from the pin order, or it has no supply pins or obstructions"; exit 1; }
	cp $< $@

# Read-back, each view in a fresh session
READBACK_TCL = $(PROJECT_ROOT)/flow/readback.tcl
READBACK_GDS = $(PROJECT_ROOT)/flow/readback_gds.py
READBACK_PORTS = $(HANDOFF_WORK)/readback_ports.txt
READBACK_FACTS = $(HANDOFF_WORK)/readback_layout_facts.txt
READBACK_SESSIONS = netlist_final netlist_synth layout gds sdc_func sdc_shift \
	$(foreach corner,$(HANDOFF_CORNERS),model_$(corner) flat_$(corner))
READBACK_FINDINGS = $(foreach session,$(READBACK_SESSIONS),$(HANDOFF_WORK)/readback_$(session).txt) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/figures_model_$(corner).txt $(HANDOFF_WORK)/figures_flat_$(corner).txt)

# Run one read-back session and print what it found: $(call readback_session,NAME,VARIABLES)
define readback_session
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/readback_$(1).txt
	@echo "handoff: reading back $(1), in $(HANDOFF_WORK)/readback_$(1).log"
	@$(call layout_session,$(HANDOFF_WORK)/readback_$(1).log,$(READBACK_TCL),$(2) \
		READBACK_OUTPUT=$(HANDOFF_WORK)/readback_$(1).txt.new READBACK_PORTS=$(READBACK_PORTS))
	@grep '^readback: ' $(HANDOFF_WORK)/readback_$(1).log
	@mv $(HANDOFF_WORK)/readback_$(1).txt.new $(HANDOFF_WORK)/readback_$(1).txt
endef

# Final netlist, whose ports every other view must match
$(HANDOFF_WORK)/readback_netlist_final.txt $(READBACK_PORTS) &: $(HANDOFF_DIR)/allier_ecm.v $(READBACK_TCL)
	@rm -f $(READBACK_PORTS)
	$(call readback_session,netlist_final,READBACK_STEP=netlist READBACK_NETLIST=$< \
		READBACK_LIBS="$$($(call handoff_libs,WC))")

$(HANDOFF_WORK)/readback_netlist_synth.txt: $(HANDOFF_DIR)/allier_ecm_synth.v $(READBACK_PORTS) $(READBACK_TCL)
	$(call readback_session,netlist_synth,READBACK_STEP=netlist READBACK_NETLIST=$< READBACK_REFERENCE=1 \
		READBACK_LIBS="$$($(call handoff_libs,WC))")

# Abstract and DEF with the seven-metal technology, against the pin order
$(HANDOFF_WORK)/readback_layout.txt $(READBACK_FACTS) &: $(addprefix $(HANDOFF_DIR)/allier_ecm,.lef .def _pins.csv) \
		$(READBACK_PORTS) $(READBACK_TCL)
	$(call readback_session,layout,READBACK_STEP=layout READBACK_ABSTRACT=$(HANDOFF_DIR)/allier_ecm.lef \
		READBACK_DEF=$(HANDOFF_DIR)/allier_ecm.def READBACK_PIN_ORDER=$(HANDOFF_DIR)/allier_ecm_pins.csv \
		READBACK_LEFS="$$($(call handoff_setting,$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)))" \
		READBACK_TOP_LAYER=$(TOP_LAYER) READBACK_OPEN_BELOW=$$($(call handoff_setting,$$(KEEPOUT_LOWEST_OPEN_LAYER))) \
		READBACK_LAYOUT=$(READBACK_FACTS))

# GDS, against the layer maps of the seven-metal and the full stack
$(HANDOFF_WORK)/readback_gds.txt: $(HANDOFF_DIR)/allier_ecm.gds $(READBACK_FACTS) $(READBACK_GDS)
	@rm -f $@
	@echo "handoff: reading back gds, in $(HANDOFF_WORK)/readback_gds.log"
	@QT_QPA_PLATFORM=offscreen klayout -zz -r $(READBACK_GDS) -rd gds=$< -rd layout_facts=$(READBACK_FACTS) \
		-rd seven_metal_map=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd full_map=$(PLATFORM_SOURCE)/KLayout/asap7.lyt \
		-rd output=$@.new > $(HANDOFF_WORK)/readback_gds.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/readback_gds.log; echo "handoff: FAIL GDS read-back"; exit 1; }
	@grep '^readback: ' $(HANDOFF_WORK)/readback_gds.log
	@mv $@.new $@

# Constraints of each mode on the final netlist
$(HANDOFF_WORK)/readback_sdc_%.txt: $(HANDOFF_DIR)/allier_ecm_%.sdc $(HANDOFF_DIR)/allier_ecm.v $(READBACK_TCL)
	$(call readback_session,sdc_$*,READBACK_STEP=mode READBACK_SDC=$< READBACK_NETLIST=$(HANDOFF_DIR)/allier_ecm.v \
		READBACK_LIBS="$$($(call handoff_libs,WC))")

# Each timing model in a wrapper, with the clocks of the functional constraints
$(HANDOFF_WORK)/readback_model_%.txt $(HANDOFF_WORK)/figures_model_%.txt: $(HANDOFF_DIR)/allier_ecm_%.lib \
		$(HANDOFF_DIR)/allier_ecm_func.sdc $(READBACK_PORTS) $(READBACK_TCL)
	$(call readback_session,model_$*,READBACK_STEP=model READBACK_CORNER=$* READBACK_MODEL=$< \
		READBACK_FUNC_SDC=$(HANDOFF_DIR)/allier_ecm_func.sdc READBACK_WRAPPER=$(HANDOFF_WORK)/wrapper_$*.v \
		READBACK_FIGURES=$(HANDOFF_WORK)/figures_model_$*.txt)

# The final netlist with one corner's libraries and SPEF, under the models' constraints
$(HANDOFF_WORK)/readback_flat_%.txt $(HANDOFF_WORK)/figures_flat_%.txt: $(HANDOFF_DIR)/allier_ecm.v $(HANDOFF_DIR)/allier_ecm_%.spef \
		$(HANDOFF_MODEL_SDC) $(READBACK_TCL)
	$(call readback_session,flat_$*,READBACK_STEP=flat READBACK_CORNER=$* READBACK_NETLIST=$< \
		READBACK_SPEF=$(HANDOFF_DIR)/allier_ecm_$*.spef READBACK_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
		READBACK_LIBS="$$($(call handoff_libs,$(HANDOFF_LIB_LIST_$*)))" READBACK_FIGURES=$(HANDOFF_WORK)/figures_flat_$*.txt)

# Read-back report
$(HANDOFF_READBACK): $(READBACK_FINDINGS) $(READBACK_TCL)
	@cd $(HANDOFF_WORK) && env READBACK_STEP=report READBACK_WORK=$(HANDOFF_WORK) READBACK_OUTPUT=$@.new \
		tclsh $(READBACK_TCL) || { sed -n '/^Model arcs/,$$p' $@.new; echo "handoff: FAIL read-back report"; exit 1; }
	@sed -n '/^Model arcs/,$$p' $@.new
	@mv $@.new $@

# Manifest of the views and the read-back, with their sizes and checksums and the commit that built them
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_READBACK) FORCE
	@for view in $(HANDOFF_VIEWS) $(HANDOFF_READBACK); do test -s $$view || { echo "handoff: FAIL $$view is empty"; exit 1; }; done
	@commit=$$(git -C $(PROJECT_ROOT) rev-parse HEAD) || { echo "handoff: FAIL no git commit to record"; exit 1; }; \
	if test -n "$$(git -C $(PROJECT_ROOT) status --porcelain --untracked-files=no)"; then \
		commit="$$commit, with uncommitted changes"; fi; \
	{ echo "$(LEVEL) hand-off views"; \
		echo "Built by make handoff from commit $$commit."; \
		echo "Written from $(patsubst $(PROJECT_ROOT)/%,%,$(HANDOFF_SOURCE))."; \
		echo "The macros (fakeram7_64x256, fakeregfile_128x64) have a typical view only, so their arcs in every model are estimates."; \
		echo "Every SPEF is a copy of one extraction, because the platform has one set of extraction rules for all corners."; \
		echo; \
		printf '%-26s %12s  %s\n' file bytes sha256; \
		for view in $(HANDOFF_VIEWS) $(HANDOFF_READBACK); do \
			printf '%-26s %12s  %s\n' $$(basename $$view) $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
		done; } > $@.new
	@mv $@.new $@
