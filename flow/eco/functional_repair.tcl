# Timing repair after a functional ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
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

# Lock the released cells, so that only the ECO's cells and the repair's buffers move. Sizes keep
# their footprint for the same reason.
set locked {}
foreach inst [$block getInsts] {
    if {[string match "$::env(ECO_PREFIX)*" [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "functional_repair: [llength $locked] released cells locked"

# Repair setup, then hold to the ECO's margin, on free sites
remove_fillers
global_route -start_incremental
repair_design -match_cell_footprint
set setup_margin [expr {max($::env(SETUP_SLACK_MARGIN), $::env(ECO_SETUP_MARGIN))}]
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -verbose
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin -match_cell_footprint -verbose
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement -prefix $::env(ECO_PREFIX)REPAIR_FILLER_ $::env(FILL_CELLS)

# Take the wires off every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    if {[dict exists $before $name] && [regexp {^(FILLER|DECAP)} [lindex $now 2]]} {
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
puts "functional_repair: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "functional_repair: repaired design written"
