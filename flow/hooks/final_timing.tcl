# Final timing

# Read the extracted wires at each corner, as sign-off does
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report timing, limits and area
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_final_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/6_final_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_limits.rpt
set lines {}
foreach corner $::env(CORNERS) {
    lappend lines [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
lappend lines "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
lappend lines "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}
lappend lines [format "cells %d, %.1f um2 without fill, decap and taps" $cells $cell_area]
set channel [open $::env(REPORTS_DIR)/6_final_summary.rpt w]
foreach line $lines {
    puts $channel $line
    puts "final_timing: $line"
}
close $channel
