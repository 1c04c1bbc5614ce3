# Tools and their options

THREADS ?= 8

# Synthesis
SYNTH_EXE ?= /usr/local/bin/gatesyn
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl

# Place and route, run by the flow as its OPENROAD_EXE
LAYOUT_EXE ?= /usr/local/bin/laypnr

# Simulation and equivalence
SIMULATOR_EXE ?= /usr/local/bin/poppy
EQUIVALENCE_EXE ?= /usr/local/bin/eqcheck

# Four-state simulation of a file list, compiled and run in one call
SIM_THREADS ?= 2
SIM_RUN ?= $(SIMULATOR_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# The same for a file list: $(call SIMULATE,FILE_LIST,TOP,PLUSARGS)
SIMULATE = $(SIM_RUN) --timescale 1ns/1ps -f $(1) --top $(2) $(3)

# Synthesis summary, printed after each run
SYNTH_SUMMARY_MESSAGES = FLOW-040

# Messages of a constraint that matches nothing, as extended regular expressions
SYNTH_UNMATCHED_MESSAGES = \[SDC-002\].*(nothing is named|names nothing)
LAYOUT_UNMATCHED_MESSAGES = \[WARNING STA-[0-9]+\] .*(not found|nothing is named|does nothing)
