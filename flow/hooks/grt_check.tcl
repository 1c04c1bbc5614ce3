# Global route check

# Repair antennas left after repair
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt]
if {$violations > 0} {
    repair_antennas
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt]
}
puts "grt_check: $violations nets break antenna rules"

# Report timing on global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_1_grt_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/5_1_grt_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_worst_path.rpt
foreach corner {slow fast} {
    puts [format "grt_check: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area
