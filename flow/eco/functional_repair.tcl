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

# The ECO's cells: its gates, named with the prefix, and its new flip-flops, which keep their RTL
# names and are listed in the patch. A new flip-flop's scan link can run far, to the shortest chain.
set ::eco_flops {}
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
    set handle [open $::env(ECO_PATCH)]
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] ne "#" && [lindex $line 0] eq "flop"} {
            dict set ::eco_flops [lindex $line 1] 1
        }
    }
    close $handle
}
puts "functional_repair: [dict size $::eco_flops] new flip-flops from the patch"

proc eco_cell {name} {
    return [expr {[string match "$::env(ECO_PREFIX)*" $name] || [dict exists $::eco_flops $name]}]
}

# Lock the released cells, so that only the ECO's cells and the repair's buffers move. Sizes keep
# their footprint for the same reason.
set locked {}
foreach inst [$block getInsts] {
    if {[eco_cell [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "functional_repair: [llength $locked] released cells locked"

proc released_masters_changed {block before locked} {
    set count 0
    foreach inst $locked {
        if {[lindex [dict get $before [$inst getName]] 2] ne [[$inst getMaster] getName]} {
            incr count
        }
    }
    return $count
}

# The layout tool's own settings for this repair, where the tool set gives any
if {[info exists ::env(ECO_REPAIR_TCL)] && $::env(ECO_REPAIR_TCL) ne ""} {
    source $::env(ECO_REPAIR_TCL)
}

# The repair may buffer only nets that the ECO routes again anyway, those with a pin on one of its
# cells: buffers on other released nets would reroute nets that the change never touched, and
# crowded the rows beside the released logic until the router failed (run 19, trial)
set closed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set ours 0
    foreach iterm [$net getITerms] {
        if {[eco_cell [[$iterm getInst] getName]]} {
            set ours 1
            break
        }
    }
    if {!$ours} {
        $net setDoNotTouch 1
        incr closed
    }
}
puts "functional_repair: $closed released nets closed to the repair"

# First the ECO's own cells and buffers, at any size, with the released cells left untouched: the
# patch takes its gates at the synthesized netlist's sizes, which are too weak for the loads and
# wires that they meet in the released layout
remove_fillers
global_route -start_incremental
set setup_margin [expr {max($::env(SETUP_SLACK_MARGIN), $::env(ECO_SETUP_MARGIN))}]
foreach inst $locked {
    $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
foreach inst $locked {
    $inst setDoNotTouch 0
}
puts "functional_repair: [released_masters_changed $block $before $locked] released cells resized by the ECO cells' repair"

# Then every cell within its footprint (threshold voltage), so that no released cell grows, and
# hold to the ECO's margin
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -verbose
# Hold is repaired only where an end misses the margin: the repair otherwise also pads ends that meet
# it, which added about 1,200 buffers and rerouted about 2,600 nets on the compact level (run 19)
set hold_worst [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {worst_slack -min -corner $corner}]]
if {$hold_worst < $::env(ECO_HOLD_MARGIN)} {
    # Hold comes first: every net is open to its buffers
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    # The layout tool's own options for this repair, where its settings give any
    set hold_options {}
    if {[info exists ::eco_hold_options]} {
        set hold_options $::eco_hold_options
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin -match_cell_footprint \
        {*}$hold_options -verbose
} else {
    puts [format "functional_repair: hold %.1f ps meets the margin of %s ps, no hold repair" $hold_worst $::env(ECO_HOLD_MARGIN)]
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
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

# Route the touched nets, again where violations are left, and stop if any remain
global_route -end_incremental
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 2 && [file size $report] > 0} {incr round} {
    puts "functional_repair: violations left after routing, routing again ($round)"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
if {[file size $report] > 0} {
    error "functional_repair: the router left violations, see $report"
}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "functional_repair: repaired design written"
