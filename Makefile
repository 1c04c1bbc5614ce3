# allier-ecm

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT

include flow/flow.mk
include flow/handoff.mk
include flow/plan.mk
include flow/record.mk
include tools/equiv.mk
include tools/mutant_equiv.mk
include tests/unit/top.mk
include tests/unit/queue.mk
include tests/unit/allocator.mk
include tests/unit/datapath.mk
include tb/tb.mk
include model/murphi/murphi.mk
include tests/reset/reset.mk
include tests/formal/formal.mk
include tests/scan/scan.mk
include scripts/targets.mk

# Each level has its own configuration: make signoff FLOW_VARIANT=compact signs off the compact derivative
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_THREADS ?= 8

.PHONY: all test unit model-test bench-signoff early compact-early floorplan-check equivalence signoff clean

all: place

# Continuous integration: every check of the README's test command, with the compact derivative placed
# and its constraints checked early
test: unit model-test bench-signoff place early equivalence compact-early
	@echo "test: all steps passed"

unit: top-unit top-smoke top-break queue-unit alloc-unit datapath-unit reset-check

model-test:
	python3 tests/test_model.py

# Sign-off's checks of the sources and the testbench
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/bench

# Constraints and taps of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def -j $(SIGNOFF_THREADS) --out build/signoff/early$(LEVEL_SUFFIX)

# The compact derivative's placement, floorplan check and early sign-off
compact-early:
	$(MAKE) --no-print-directory early FLOW_VARIANT=compact

clean:
	rm -rf build/*

# Every level from a clean checkout to GDS, the sign-off command and the project's own checks. A release
# run gives SIGNOFF_FLAGS=--release, which compares its figures with runs/signoff.csv; that record is
# written by a run of its own (SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?=

signoff: finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) targets
