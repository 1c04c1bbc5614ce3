# laypnr's settings for the functional ECO's timing repair, sourced by flow/eco/functional_repair.tcl
# through ECO_REPAIR_TCL (tools/eco.mk). The released levels' flow does not read this file.

# Spend more area on speed than the default: the ECO's new cells are a small part of the block
set_opt_config -area_per_period 30
# A higher effort is better on average, and the ECO's repair touches few cells
set_effort high
