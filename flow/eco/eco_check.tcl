# ECO check on extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires and read them at each corner
# No database is written in this session, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Count what is left to fix
# An end counts when it misses the ECO's margin, and a limit when it is broken.
set todo {}
foreach {kind side margin} [list setup max $::env(ECO_SETUP_MARGIN) hold min $::env(ECO_HOLD_MARGIN)] {
    set count 0
    foreach corner $::env(CORNERS) {
        with_output_to_variable ends [list report_checks -path_delay $side -corner $corner -slack_max $margin \
            -group_path_count 100000 -format end]
        set count [expr {max($count, [regexp -all -line {\(VIOLATED\)|\(MET\)} $ends])}]
    }
    dict set todo $kind $count
}
dict set todo slew [sta::max_slew_violation_count]
dict set todo capacitance [sta::max_capacitance_violation_count]
set channel [open $::env(RESULTS_DIR)/5_4_eco_todo.txt w]
dict for {kind count} $todo {
    puts $channel "$kind $count"
}
close $channel

# Report timing on extracted wires
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_4_eco_before.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/5_4_eco_before.rpt
foreach corner $::env(CORNERS) {
    puts [format "eco_check: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts "eco_check: to fix: [join [lmap {kind count} $todo {list $kind $count}] {, }]"
