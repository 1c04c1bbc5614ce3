# Final router check

# Check the routed design before extraction, which drops the router's patches
drt::check_drc -output_file $::env(REPORTS_DIR)/6_final_drc.rpt
set channel [open $::env(REPORTS_DIR)/6_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "final_drc: $markers router markers"
