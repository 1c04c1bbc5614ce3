# Four-state reset check of the whole design

RESET_BUILD = $(PROJECT_ROOT)/build/reset
RESET_FILES = $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_R.v \
  tests/reset/allier_ecm_reset_tb.sv

.PHONY: reset-check

# Pass only on exit status 0 and a summary line with no failure
reset-check:
	@test -n '$(SIM_RUN)' || { echo "SIM_RUN is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(RESET_BUILD)
	@echo "running the four-state reset check"
	@cd $(PROJECT_ROOT) && $(SIM_RUN) --timescale 1ns/1ps --top allier_ecm_reset_tb $(RESET_FILES) \
	  > $(RESET_BUILD)/reset.log 2>&1; status=$$?; cat $(RESET_BUILD)/reset.log; \
	  if [ $$status -ne 0 ]; then echo "reset-check: exit status $$status"; exit 1; fi; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(RESET_BUILD)/reset.log || { echo "reset-check: no passing summary line"; exit 1; }; \
	  echo "reset-check: pass"
