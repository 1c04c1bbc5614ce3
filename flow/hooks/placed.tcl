# Placed design

source [file join [file dirname [info script]] check_placed.tcl]
source [file join [file dirname [info script]] report_place.tcl]

# Write the views that the checks and the equivalence check read
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
