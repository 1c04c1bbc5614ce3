# Murphi protocol models

# Expand the root at once, while this file is the last one read. A recipe
# expands later, when an including Makefile has read further files.
ifeq ($(origin MODEL_ROOT),undefined)
MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
MODEL_SOURCE = $(MODEL_ROOT)/model/murphi
MODEL_BUILD = $(MODEL_ROOT)/build/model
MODEL_NAMES = connection pipeline
MODEL_VERIFIERS = $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
RUMUR ?= rumur
MODEL_CC ?= cc

# Two threads at most; a run past five minutes counts as a failure
MODEL_THREADS = 2
MODEL_TIME_LIMIT = 300
MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS = -std=c11 -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODEL_NAMES)) model-tools

model: $(addprefix model-,$(MODEL_NAMES))

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

$(addsuffix .c,$(MODEL_VERIFIERS)): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools $(MODEL_BUILD)
	@echo "model: generating the $* verifier"
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling the $* verifier"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a verifier. It passes only with exit status 0 and the verifier's own
# closing line; every hundred thousand states are shown as it runs.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@echo "model: checking $* (log in build/model/$*.log)"
	@{ timeout $(MODEL_TIME_LIMIT) $< 2>&1; echo "exit status $$?"; } | tee $(MODEL_BUILD)/$*.log \
	  | grep --line-buffered -E '^[[:space:]]+thread [0-9]+: [0-9]+00000 states|trying to prove|error|violated|exit status'
	@status=$$(sed -n 's/^exit status //p' $(MODEL_BUILD)/$*.log); \
	  if [ "$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    if [ "$$status" = 124 ]; then echo "model: $* ran past $(MODEL_TIME_LIMIT) s"; fi; \
	    sed -n '/error trace/,/End of the error trace/p' $(MODEL_BUILD)/$*.log | head -200; \
	    echo "model: $* FAILED"; exit 1; \
	  fi; \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | grep 'states' | sed 's/^[[:space:]]*/model: $* passed, /'
