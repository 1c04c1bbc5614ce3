# Detailed route check

# Repair antennas that the router left
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.rpt]
if {$violations > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.rpt]
}
puts "route_check: $violations nets break antenna rules"

# Count the router's markers
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
    set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route_check: $markers router markers left"
