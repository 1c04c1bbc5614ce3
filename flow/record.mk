# Timing record of a sign-off run

RECORD_SIGNOFF ?= $(BUILD_DIR)/signoff/$(LEVEL)
RECORD_DIR = $(BUILD_DIR)/record$(LEVEL_SUFFIX)
RECORD_TCL = $(PROJECT_ROOT)/flow/clock_record.tcl
RECORD_PATHS = python3 $(PROJECT_ROOT)/scripts/worst_paths.py

.PHONY: timing-record

# Time the clock arrivals of one corner in a session of its own: $(call record_clocks,CORNER,LIBRARY_LIST)
define record_clocks
	@echo "record: clock arrivals at $(1), in $(RECORD_DIR)/clocks_$(1).log"
	@libs="$$($(call handoff_libs,$(2)))" && lefs="$$($(call handoff_setting,$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)))" \
		&& test -n "$$libs" -a -n "$$lefs" || { echo "record: FAIL no $(1) libraries or LEFs"; exit 1; }; \
	cd $(PROJECT_ROOT) && env RECORD_LIBS="$$libs" RECORD_LEFS="$$lefs" RECORD_DEF=$(RECORD_SIGNOFF)/layout/final.def \
		RECORD_SPEF=$(RECORD_SIGNOFF)/parasitics/$(1).spef RECORD_SDC=constraints/allier_ecm_func.sdc \
		RECORD_CORNER=$(1) RECORD_SCRATCH=$(RECORD_DIR)/scratch_$(1).rpt \
		$(LAYOUT_EXE) -no_init -no_splash -threads 4 -exit $(RECORD_TCL) > $(RECORD_DIR)/clocks_$(1).log 2>&1 \
		|| { tail -5 $(RECORD_DIR)/clocks_$(1).log; echo "record: FAIL clock session at $(1)"; exit 1; }
	@grep -E '^record: |latency|skew' $(RECORD_DIR)/clocks_$(1).log | grep -v 'source latency' | tee $(RECORD_DIR)/clocks_$(1).txt
endef

# Worst paths from sign-off's own reports, then the clock arrivals of each corner in a session of its own
timing-record:
	@test -s $(RECORD_SIGNOFF)/layout/final.def || { echo "record: FAIL no sign-off layout in $(RECORD_SIGNOFF)"; exit 1; }
	@mkdir -p $(RECORD_DIR)
	$(RECORD_PATHS) $(RECORD_SIGNOFF)/timing/func/SS/setup.rpt | tee $(RECORD_DIR)/setup_func_ss.txt
	$(RECORD_PATHS) $(RECORD_SIGNOFF)/timing/shift/SS/setup.rpt | tee $(RECORD_DIR)/setup_shift_ss.txt
	$(RECORD_PATHS) $(RECORD_SIGNOFF)/timing/func/FF/hold.rpt | tee $(RECORD_DIR)/hold_func_ff.txt
	$(RECORD_PATHS) $(RECORD_SIGNOFF)/timing/shift/FF/hold.rpt | tee $(RECORD_DIR)/hold_shift_ff.txt
	$(call record_clocks,SS,WC)
	$(call record_clocks,FF,BC)
