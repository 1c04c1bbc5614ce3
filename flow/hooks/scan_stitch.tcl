# Scan chains

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# Collect the scan flip-flops of each clock
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set core_flops [scan_flops core]
set apb_flops [scan_flops apb]
set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr all_scan
    }
}
if {[llength $core_flops] + [llength $apb_flops] != $all_scan} {
    error "scan_stitch: $all_scan scan flip-flops, but [llength $core_flops] on core and [llength $apb_flops] on apb"
}

# Order flip-flops by location: up the west half of their area in bands, then down the east half
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {points band rising} {
    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 == ($rising ? 0 : 1) ? $x : -$x}]
        lappend keyed [list $inst [expr {$rising ? $row : -$row}] $along]
    }
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}
proc chain_order {insts band} {
    set points [lmap inst $insts {list $inst {*}[centre $inst]}]
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set order [serpentine [lrange $points 0 [expr {$half - 1}]] $band 1]
    lappend order {*}[serpentine [lrange $points $half end] $band 0]

    # A chain must not end on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *stage1_q* [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set moved [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $moved]
    }
    return $order
}

# Split the core flip-flops into equal stripes, west to east, and keep apb on a chain of its own
set band [dbu $::env(SCAN_BAND_HEIGHT)]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set sorted [lmap point [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]] {lindex $point 0}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $sorted] / $core_chains}]
    lappend chains [chain_order [lrange $sorted $start [expr {$end - 1}]] $band]
    set start $end
}
lappend chains [chain_order $apb_flops $band]

# Net of an input port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a net that no longer drives anything, with the tie cell or buffers that drove it
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            set feeds {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend feeds [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach feed $feeds {
                remove_unread $feed
            }
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Drive an output port from a net, in place of the constant that held it low
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne $net} {
        remove_unread $old
    }
}

# Net of a flip-flop's output
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__QN"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
set channel [open $::env(RESULTS_DIR)/allier_ecm_scan_chains.txt w]
set chain 0
foreach order $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    set wire 0
    set last_place [centre [lindex $order 0]]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
        set place [centre $inst]
        set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
        set last_place $place
        puts $channel "$chain $length [string map {\\ {}} [$inst getName]]"
        incr length
    }
    drive_port "scan_out\[$chain\]" $previous
    puts [format "scan_stitch: chain %d, %d flip-flops, %.0f um between them, ends on %s" \
        $chain $length [microns $wire] [[lindex $order end] getName]]
    incr chain
}
close $channel

# Buffer the ports, now that the scan ports carry chains
buffer_ports

# Freeze each net between a port and the one buffer that it drives or is driven by. Timing repair
# otherwise rebuffers a port net and can leave a port driving logic directly, which the port checks
# refuse. Ports that buffer_ports skips (the clocks and the pins under case analysis) stay free.
set frozen 0
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
        $net setDoNotTouch 1
        incr frozen
    }
}
puts "scan_stitch: $frozen port nets frozen to their buffers"
