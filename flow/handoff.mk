# Hand-off views

ifndef RESULTS
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flow.mk
endif

# The views can be written from a copy of the final results, for example HANDOFF_RESULTS=build/handoff_src
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_SOURCE = $(abspath $(HANDOFF_RESULTS))
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
HANDOFF_THREADS = 4
HANDOFF_TCL = $(PROJECT_ROOT)/flow/handoff.tcl
HANDOFF_MODEL_SDC = $(PROJECT_ROOT)/constraints/allier_ecm_model.sdc
HANDOFF_SHIFT_SDC = $(PROJECT_ROOT)/constraints/allier_ecm_shift.sdc
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_CORNERS = ss tt ff
HANDOFF_INPUTS = $(addprefix $(HANDOFF_SOURCE)/,6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.sdc \
	6_final.spef allier_ecm_pins.csv)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/allier_ecm,.gds .def .v .lef _func.sdc _shift.sdc _pins.csv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_MANIFEST = $(HANDOFF_DIR)/allier_ecm_manifest.txt
HANDOFF_MODEL_CHECK = $(HANDOFF_WORK)/model_check.txt

# Platform library list of each corner
HANDOFF_LIB_LIST_ss = WC
HANDOFF_LIB_LIST_tt = TC
HANDOFF_LIB_LIST_ff = BC

# Print the cell and macro libraries of one corner, as the flow's settings give them: $(call handoff_libs,LIST)
handoff_libs = env -u MAKEFLAGS -u MFLAGS $(MAKE) -s --no-print-directory -f $(CONFIG) -f $(PLATFORM_DIR)/config.mk \
	DESIGN_CONFIG=$(CONFIG) --eval 'handoff-libs: ; @echo $$($(1)_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' handoff-libs

# Run one layout session, which fails on an error or on a constraint that matches nothing:
# $(call handoff_session,LOG,VARIABLES)
define handoff_session
	cd $(HANDOFF_WORK) && env $(2) HANDOFF_ODB=$(HANDOFF_SOURCE)/6_final.odb \
		$(LAYOUT_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_TCL) > $(1) 2>&1 \
		|| { tail -20 $(1); echo "handoff: FAIL session, see $(1)"; exit 1; }; \
	if grep -E '$(LAYOUT_UNMATCHED_MESSAGES)' $(1); then echo "handoff: FAIL a constraint matches nothing, see $(1)"; exit 1; fi
endef

.PHONY: handoff
.NOTPARALLEL: $(HANDOFF_MANIFEST)

handoff: $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_MANIFEST)
	@echo "handoff: views written to $(HANDOFF_DIR)"

# The final views of the flow are written together with its GDS
ifeq ($(HANDOFF_SOURCE),$(abspath $(RESULTS)))
$(filter-out %.gds,$(HANDOFF_INPUTS)): $(RESULTS)/6_final.gds ;
endif

# Copies of the final layout, netlist, constraints and pin order
$(HANDOFF_DIR)/allier_ecm.%: $(HANDOFF_SOURCE)/6_final.%
	@test -s $< || { echo "handoff: FAIL $< is missing or empty"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/allier_ecm_func.sdc: $(HANDOFF_SOURCE)/6_final.sdc
	@mkdir -p $(HANDOFF_DIR)
	@grep -q '^create_clock -name core ' $< && grep -q '^create_clock -name apb ' $< \
		|| { echo "handoff: FAIL $< defines no core and apb clocks"; exit 1; }
	cp $< $@

$(HANDOFF_DIR)/allier_ecm_pins.csv: $(HANDOFF_SOURCE)/allier_ecm_pins.csv
	@mkdir -p $(HANDOFF_DIR)
	@test $$(tail -n +2 $< | wc -l) -gt 0 || { echo "handoff: FAIL $< lists no pins"; exit 1; }
	cp $< $@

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

# Abstract and shift constraints, from the slow corner
$(HANDOFF_WORK)/allier_ecm.lef $(HANDOFF_DIR)/allier_ecm_shift.sdc &: $(HANDOFF_INPUTS) $(HANDOFF_SHIFT_SDC) $(HANDOFF_TCL) \
		$(CONFIG)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/allier_ecm.lef $(HANDOFF_WORK)/allier_ecm_shift.sdc $(HANDOFF_DIR)/allier_ecm_shift.sdc
	@echo "handoff: abstract and shift constraints, in $(HANDOFF_WORK)/abstract.log"
	@libs="$$($(call handoff_libs,$(HANDOFF_LIB_LIST_ss)))" && test -n "$$libs" \
		|| { echo "handoff: FAIL no libraries for the ss corner"; exit 1; }; \
	$(call handoff_session,$(HANDOFF_WORK)/abstract.log,HANDOFF_STEP=abstract HANDOFF_CORNER=ss HANDOFF_LIBS="$$libs" \
		HANDOFF_SPEF=$(HANDOFF_SOURCE)/6_final.spef HANDOFF_SDC=$(HANDOFF_SHIFT_SDC) \
		HANDOFF_MODE_SDC=$(HANDOFF_WORK)/allier_ecm_shift.sdc HANDOFF_OUTPUT=$(HANDOFF_WORK)/allier_ecm.lef)
	@grep '^handoff: ' $(HANDOFF_WORK)/abstract.log
	@grep -q '^create_clock -name core -period 10000' $(HANDOFF_WORK)/allier_ecm_shift.sdc \
		|| { echo "handoff: FAIL the shift constraints have no 10 ns core clock"; exit 1; }
	cp $(HANDOFF_WORK)/allier_ecm_shift.sdc $(HANDOFF_DIR)/allier_ecm_shift.sdc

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

# Load each model in a session of its own and time one output and one input bit. Every figure must be
# smaller in size at FF than at SS. The figures are compared without their sign, because the setup is
# negative where the clock tree reaches an input's register later than the data does.
$(HANDOFF_MODEL_CHECK): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/allier_ecm_$(corner).lib) $(HANDOFF_TCL)
	@rm -f $@ $@.new
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff: checking the $$corner model, in $(HANDOFF_WORK)/check_$$corner.log"; \
		$(call handoff_session,$(HANDOFF_WORK)/check_$$corner.log,HANDOFF_STEP=check HANDOFF_CORNER=$$corner \
			HANDOFF_MODEL=$(HANDOFF_DIR)/allier_ecm_$$corner.lib HANDOFF_OUTPUT=$(HANDOFF_WORK)/check_$$corner.txt); \
		grep '^handoff: ' $(HANDOFF_WORK)/check_$$corner.log; \
		conditions=$$(sed -nE 's/^ *nom_(voltage|temperature) : ([0-9.-]+);/\2/p' $(HANDOFF_DIR)/allier_ecm_$$corner.lib | paste -sd' '); \
		echo "$$(cat $(HANDOFF_WORK)/check_$$corner.txt) $$conditions" >> $@.new || exit 1; \
	done
	@awk 'BEGIN { split("tx_data[0]_late tx_data[0]_early rx_data[0]_setup rx_data[0]_hold", names); \
			printf "%-6s  %16s  %16s  %16s  %16s  %6s  %5s\n", "corner", names[1], names[2], names[3], names[4], "temp_C", "VDD" } \
		{ printf "%-6s  %16s  %16s  %16s  %16s  %6s  %5s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7; value[$$1] = $$0 } \
		END { if (!("ss" in value) || !("ff" in value)) { print "handoff: FAIL no SS or FF figures"; exit 1 } \
			split(value["ss"], slow); split(value["ff"], fast); \
			for (column = 2; column <= 5; column++) if (size(fast[column]) >= size(slow[column])) { \
				print "handoff: FAIL " names[column - 1] " is not smaller at FF than at SS"; bad = 1 } \
			exit bad } \
		function size(value) { return value < 0 ? -value : value }' $@.new
	@mv $@.new $@

# Manifest of the views, with their sizes and checksums
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_MODEL_CHECK)
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: FAIL $$view is empty"; exit 1; }; done
	@{ echo "allier_ecm hand-off views"; \
		echo "Written from $(HANDOFF_SOURCE)."; \
		echo "The macros (fakeram7_64x256, fakeregfile_128x64) have a typical view only, so their arcs in every model are estimates."; \
		echo "Every SPEF is a copy of one extraction, because the platform has one set of extraction rules for all corners."; \
		echo; \
		printf '%-26s %12s  %s\n' file bytes sha256; \
		for view in $(HANDOFF_VIEWS); do \
			printf '%-26s %12s  %s\n' $$(basename $$view) $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
		done; } > $@.new
	@mv $@.new $@
