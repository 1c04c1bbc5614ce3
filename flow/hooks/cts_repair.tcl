# Clock tree repair

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# Centre of a pin, in dbu
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Driving pin of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Put the SRAM clock pins back on their nets
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "cts_repair: net $net_name of $inst_name/$pin_name is gone"
    }
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
}

# Net that a clock net hangs from, through buffers only
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Find the leaf nets of the register tree, their drivers and roots
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        dict set leaves [$net getName] [list {*}[pin_centre $driver] [tree_root $net]]
    }
}

# Nearest leaf net to a pin among those that hang from a root
proc nearest_leaf {iterm root leaves} {
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance 0
    dict for {name place} $leaves {
        lassign $place leaf_x leaf_y leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_repair: no leaf of the $root tree for [[$iterm getInst] getName]"
    }
    return $best
}

# Net one level above a leaf
proc parent_net {leaf} {
    foreach iterm [[[net_driver $leaf] getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Hang each SRAM clock on the register tree
# Each SRAM clock pin gets a driver of its own, one level above the nearest leaf of the register tree, so that
# the driver's delay stands in for that of a leaf buffer and the SRAM is clocked with the registers. The pin
# is a large load, which would slow the edges of every register on a shared leaf. A gated SRAM clock keeps
# its own clock gate, upsized, as that driver; an ungated one gets a new clock buffer beside its pin.
set gate_master [find_master $::env(SRAM_CLOCK_GATE)]
set buffer_master [find_master $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set cell [$driver getInst]
        $cell swapMaster $gate_master
        set clock_pin [$cell findITerm CLK]
        set root [tree_root [$clock_pin getNet]]
    } else {
        set cell [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
        set clock_net [odb::dbNet_create $block sram_clock_$index]
        $clock_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $clock_net
        [$cell findITerm Y] connect $clock_net
        lassign [pin_centre $iterm] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set clock_pin [$cell findITerm A]
        set root $net_name
        incr index
    }
    set target [parent_net [$block findNet [nearest_leaf $iterm $root $leaves]]]
    $clock_pin disconnect
    $clock_pin connect $target
    set_dont_touch [get_cells [$cell getName]]
    puts [format "cts_repair: %s/%s driven by %s on %s" $inst_name $pin_name [$cell getName] [$target getName]]
}
global_connect

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Free scan_en so that shift paths get hold repair too; sign-off times each mode with its own case analysis
# scan_en takes the shift mode's early input delay on both clocks, so that its buffer tree is repaired for hold.
# Its late delay belongs to the 10 ns shift clocks and is left to sign-off.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival apb] -min 0 -add_delay [get_ports scan_en]

# Repair limits, then setup and hold, and legalize
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and timing
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/4_cts_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_cts_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_worst_path.rpt
puts [format "cts_repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
