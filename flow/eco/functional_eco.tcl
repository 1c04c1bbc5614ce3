# Functional ECO on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_released.odb 5_0_released.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# Read the patch
set patch {nets {} cells {} flops {} connects {} moves {} removes {}}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set kind [lindex $line 0]
    dict lappend patch ${kind}s [lrange $line 1 end]
}
close $channel
foreach kind {nets cells flops connects moves removes} {
    puts "functional_eco: [llength [dict get $patch $kind]] [string trimright $kind s] records"
}

# Note every start instance and the clock and scan nets before the edits
set start_count [llength [$block getInsts]]

# Recreate the keep-out's routing blockages where the database lacks them
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] == [[$block getDieArea] yMax]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    error "functional_eco: no keep-out placement blockage on the north edge"
}
set open_layer [[$db getTech] findLayer $::env(KEEPOUT_LOWEST_OPEN_LAYER)]
set first_layer [[$db getTech] findRoutingLayer 1]
set recreated 0
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT} || [$layer getNumber] < [$first_layer getNumber]
        || [$layer getNumber] >= [$open_layer getNumber]} {
        continue
    }
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
            set found 1
        }
    }
    if {!$found} {
        odb::dbObstruction_create $block $layer {*}$keepout
        puts "functional_eco: routing blockage on [$layer getName] recreated over the keep-out"
        incr recreated
    }
}
puts "functional_eco: keep-out [lmap v $keepout {format %.3f [expr {$v / double([$block getDbUnitsPerMicron])}]}], $recreated routing blockages recreated"

# Start incremental routing before any edit, so that the router sees every change
global_route -start_incremental

# Create the new nets and cells
foreach record [dict get $patch nets] {
    odb::dbNet_create $block [lindex $record 0]
}
set new_insts {}
foreach record [dict get $patch cells] {
    lassign $record name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional_eco: no master $master_name"
    }
    lappend new_insts [odb::dbInst_create $block $master $name]
}

# Create the new flip-flops as scan flip-flops
source [file join $::env(PROJECT_ROOT) flow hooks common.tcl]
set new_flops {}
foreach record [dict get $patch flops] {
    lassign $record name master_name
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        error "functional_eco: $master_name has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    lappend new_insts $inst
    lappend new_flops $inst
}

# Connect the new cells
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "functional_eco: no net $name"
    }
    return $net
}
proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "functional_eco: no instance $name"
    }
    return $inst
}
set touched {}
foreach record [dict get $patch connects] {
    lassign $record inst_name pin net_name
    set net [net_named $net_name]
    [[inst_named $inst_name] findITerm $pin] connect $net
    dict set touched $net_name 1
}

# Move the changed inputs to their new nets. The patch also records moves on inputs of its own
# cells that it dropped later, unread; those cells are not among its cell records and are skipped.
set patch_cells {}
foreach record [concat [dict get $patch cells] [dict get $patch flops]] {
    dict set patch_cells [lindex $record 0] 1
}
set skipped 0
foreach record [dict get $patch moves] {
    lassign $record inst_name pin old_name net_name
    if {[string match "${prefix}*" $inst_name] && ![dict exists $patch_cells $inst_name]} {
        incr skipped
        continue
    }
    set iterm [[inst_named $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
        error "functional_eco: $inst_name/$pin is on [[$iterm getNet] getName], not on $old_name"
    }
    $iterm disconnect
    $iterm connect [net_named $net_name]
    dict set touched $old_name 1
    dict set touched $net_name 1
}
puts "functional_eco: $skipped moves on inputs of dropped patch cells skipped"

# Remove the released gates that drive nothing now
foreach record [dict get $patch removes] {
    lassign $record inst_name master_name
    set inst [inst_named $inst_name]
    if {[[$inst getMaster] getName] ne $master_name} {
        error "functional_eco: $inst_name is a [[$inst getMaster] getName], not a $master_name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
                error "functional_eco: $inst_name still drives [$net getName]"
            }
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# Index the row segments and the placed instances of each row
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_lowest [lindex [lsort -integer [dict keys $levels]] 0]
set row_count [expr {([lindex [lsort -integer [dict keys $levels]] end] - $row_lowest) / $row_height + 1}]
set occupants [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        set index [expr {($y - $row_lowest) / $row_height}]
        dict lappend occupants $index [list [$box xMin] [$box xMax] $inst]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        set index [expr {($y - $row_lowest) / $row_height}]
        dict lappend occupants $index [list [$box xMin] [$box xMax] BLOCKED]
    }
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Find the nearest span of a row that holds only filler and decap cells
proc free_span {index x width} {
    upvar #0 occupants occupants levels levels site_width site_width row_lowest row_lowest row_height row_height
    set y [expr {$row_lowest + $index * $row_height}]
    if {![dict exists $levels $y]} {
        return ""
    }
    set here [expr {[dict exists $occupants $index] ? [dict get $occupants $index] : {}}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48 64 -64 96 -96 128 -128
                  192 -192 256 -256 384 -384 512 -512} {
        foreach segment [dict get $levels $y] {
            lassign $segment row_min row_max orient
            set base [expr {$row_min + (($x - $row_min) / $site_width) * $site_width}]
            set left [expr {$base + $step * $site_width}]
            set right [expr {$left + $width}]
            if {$left < $row_min || $right > $row_max} {
                continue
            }
            set clear 1
            set fills {}
            foreach occupant $here {
                lassign $occupant low high inst
                if {$high <= $left || $low >= $right} {
                    continue
                }
                if {$inst eq "BLOCKED" || ![is_fill $inst]} {
                    set clear 0
                    break
                }
                lappend fills $inst
            }
            if {$clear} {
                return [list $left $fills $orient $y]
            }
        }
    }
    return ""
}

# Centre of the placed cells that share a net with an instance
proc neighbour_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            set box [$other_inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place each new cell beside the cells that it joins, on sites cleared of filler and decap
set removed_fill {}
set waiting $new_insts
set moved_total 0
while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst]
        if {$centre eq ""} {
            lappend still $inst
            continue
        }
        lassign $centre x y
        set width [[$inst getMaster] getWidth]
        set home [expr {max(0, min($row_count - 1, ($y - $row_lowest) / $row_height))}]
        set placed ""
        set best_distance 0
        for {set distance 0} {$distance <= 40} {incr distance} {
            if {$placed ne "" && $distance * $row_height > $best_distance} {
                break
            }
            foreach offset [lsort -unique [list $distance [expr {-$distance}]]] {
                set index [expr {$home + $offset}]
                if {$index < 0 || $index >= $row_count} {
                    continue
                }
                set span [free_span $index [expr {$x - $width / 2}] $width]
                if {$span eq ""} {
                    continue
                }
                set cost [expr {abs([lindex $span 0] + $width / 2 - $x) + abs([lindex $span 3] - $y)}]
                if {$placed eq "" || $cost < $best_distance} {
                    set placed [list $index {*}$span]
                    set best_distance $cost
                }
            }
        }
        if {$placed eq ""} {
            error "functional_eco: no free span near ($x, $y) for [$inst getName]"
        }
        lassign $placed index left fills orient row_y
        foreach fill $fills {
            lappend removed_fill [$fill getName]
            set kept {}
            foreach occupant [dict get $occupants $index] {
                if {[lindex $occupant 2] ne $fill} {
                    lappend kept $occupant
                }
            }
            dict set occupants $index $kept
            odb::dbInst_destroy $fill
        }
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        dict lappend occupants $index [list $left [expr {$left + $width}] $inst]
    }
    if {[llength $still] == [llength $waiting]} {
        error "functional_eco: [llength $still] new cells join no placed cell"
    }
    set waiting $still
}
puts "functional_eco: [llength $new_insts] cells placed, [llength $removed_fill] filler and decap cells removed under them"

# Hang each new flip-flop on the clock branch and scan chain of the nearest flip-flop of its clock
set chains {}
set channel [open $::env(ECO_CHAINS_IN)]
while {[gets $channel line] >= 0} {
    lappend chains $line
}
close $channel
# Each new flip-flop joins the shortest of the chains that hold a flip-flop of its clock, so that
# the core chains stay within one flip-flop of each other, and there the nearest such flip-flop
proc chain_lengths {chains} {
    set of {}
    set lengths {}
    foreach line $chains {
        dict set of [lindex $line 2] [lindex $line 0]
        dict incr lengths [lindex $line 0]
    }
    return [list $of $lengths]
}
foreach record [dict get $patch flops] {
    lassign $record name master_name clock siblings
    set inst [inst_named $name]
    set box [$inst getBBox]
    lassign [chain_lengths $chains] chain_of lengths
    set shortest ""
    foreach sibling_name $siblings {
        set plain [string map {\\ {}} $sibling_name]
        if {[dict exists $chain_of $plain]} {
            set length [dict get $lengths [dict get $chain_of $plain]]
            if {$shortest eq "" || $length < $shortest} {
                set shortest $length
            }
        }
    }
    # The clock branch and scan enable of the nearest flip-flop of the clock; the scan chain of the
    # nearest one on a shortest chain
    set nearest ""
    set nearest_distance 0
    set best ""
    set best_distance 0
    foreach sibling_name $siblings {
        set sibling [$block findInst $sibling_name]
        if {$sibling eq "NULL"} {
            continue
        }
        set other [$sibling getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $sibling
            set nearest_distance $distance
        }
        set plain [string map {\\ {}} $sibling_name]
        if {![dict exists $chain_of $plain] || [dict get $lengths [dict get $chain_of $plain]] != $shortest} {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    if {$best eq "" || $nearest eq ""} {
        error "functional_eco: no flip-flop of clock $clock for $name"
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

    # Take the scan input of the sibling, and feed the sibling from the new flip-flop
    set scan_net [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    set output [$block findNet "${name}__QN"]
    if {$output eq "NULL"} {
        set output [[$inst findITerm QN] getNet]
    }
    [$best findITerm SI] connect $output
    foreach net [list $clock_net $scan_net $output [[$nearest findITerm SE] getNet]] {
        dict set touched [$net getName] 1
    }
    set sibling_name [string map {\\ {}} [$best getName]]
    set plain_name [string map {\\ {}} $name]
    set updated {}
    foreach line $chains {
        if {[lindex $line 2] eq $sibling_name} {
            lappend updated [list [lindex $line 0] [lindex $line 1] $plain_name]
        }
        lappend updated $line
    }
    set chains $updated
    puts [format "functional_eco: %s on %s beside %s, %.1f um away, in the chain ahead of %s, %.1f um away" $name \
        [$clock_net getName] [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Number the chains again
set channel [open $::env(ECO_CHAINS_OUT) w]
set counts {}
foreach line $chains {
    set chain [lindex $line 0]
    if {![dict exists $counts $chain]} {
        dict set counts $chain 0
    }
    puts $channel "$chain [dict get $counts $chain] [lindex $line 2]"
    dict incr counts $chain
}
close $channel

# Supplies of the new cells
global_connect
check_placement -verbose

# Take the wires off every touched net
set rerouted 0
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "functional_eco: $rerouted nets to route again"

# Refill the gaps, then route the touched nets
filler_placement -prefix ${prefix}FILLER_ $::env(FILL_CELLS)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_0_functional_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Route again where violations are left, because the router's search starts afresh around them
set report $::env(REPORTS_DIR)/5_0_functional_eco_drc.rpt
for {set round 1} {$round <= 2 && [file size $report] > 0} {incr round} {
    puts "functional_eco: violations left after routing, routing again ($round)"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
if {[file size $report] > 0} {
    error "functional_eco: the router left violations, see $report"
}
global_connect
check_placement

# Record what the ECO did
set channel [open $::env(RESULTS_DIR)/functional_eco_record.txt w]
puts $channel "start_instances $start_count"
puts $channel "new_cells [llength $new_insts]"
puts $channel "new_flip_flops [llength $new_flops]"
puts $channel "removed_gates [llength [dict get $patch removes]]"
puts $channel "removed_fill [llength $removed_fill]"
puts $channel "nets_rerouted $rerouted"
foreach name $removed_fill {
    puts $channel "fill_removed $name"
}
close $channel

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
puts "functional_eco: patched design written"
