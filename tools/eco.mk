# The layout tool's settings for the functional ECO's timing repair alone

# Its repair weighs the area of each step against the slack that it gains, and by default stopped the
# ECO's repair at -273 ps with about half of the free area unused (compact level, run 19). The ECO's
# new cells are a small part of the block, so their area counts for little here. The released
# levels' flow does not read these files, so that their databases stay as released.
ECO_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_REPAIR_ENV = ECO_REPAIR_TCL=$(ECO_TOOLS_DIR)/eco_repair.tcl
ECO_REPAIR_FILES = $(ECO_TOOLS_DIR)/eco.mk $(ECO_TOOLS_DIR)/eco_repair.tcl
