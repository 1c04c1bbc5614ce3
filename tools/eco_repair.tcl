# laypnr's settings for the functional ECO's timing repair, sourced by flow/eco/functional_repair.tcl
# through ECO_REPAIR_TCL (tools/eco.mk). The released levels' flow does not read this file.

# Spend more area on speed than the default: the ECO's new cells are a small part of the block
set_opt_config -area_per_period 30
# A higher effort is better on average, and the ECO's repair touches few cells
set_effort high
# Hold repair pads only the ends that miss the ECO's margin: without this, one new flip-flop's scan
# input at -3.6 ps took 12 buffers, and the repair went on to 1,259 buffers at ends that met the
# margin (compact level, run 20). functional_repair.tcl adds these options to its hold repair.
set ::eco_hold_options {-hold_missed_only}
