# ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Read what the check left to fix
set channel [open $::env(RESULTS_DIR)/5_4_eco_todo.txt]
set todo [string trim [read $channel]]
close $channel
if {[tcl::mathop::+ {*}[dict values $todo]] == 0} {
    puts "eco: nothing to fix, the routed design stands"
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
} else {
    puts "eco: to fix: [join [split $todo \n] {, }]"
    source [file join [file dirname [info script]] eco_repair.tcl]
}
