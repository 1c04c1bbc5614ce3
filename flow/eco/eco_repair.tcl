# ECO repair

set block [ord::get_db_block]

# Time on the extracted wires
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Note each cell's place and master, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on free sites
remove_fillers
global_route -start_incremental
if {[dict get $todo slew] + [dict get $todo capacitance] > 0} {
    repair_design_helper
}
set setup_margin [expr {max($::env(SETUP_SLACK_MARGIN), $::env(ECO_SETUP_MARGIN))}]
set hold_margin [expr {max($::env(HOLD_SLACK_MARGIN), $::env(ECO_HOLD_MARGIN))}]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# Take the wires off every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "eco: repaired design written"
