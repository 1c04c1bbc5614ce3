# Supply check

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set faults {}

# Find supply pins that are on no supply net
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
puts "check_supplies: $pins supply pins on their nets"

# Check that each supply net forms one grid that reaches its pins
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend faults "$net_name grid: $message"
    }
}

# Count the share of routing tracks over the core that the straps take, by length
proc strap_share {layer_name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set low [$core yMin]
        set high [$core yMax]
        set length [$core dx]
    } else {
        set tracks [$grid getGridX]
        set low [$core xMin]
        set high [$core xMax]
        set length [$core dy]
    }
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                set wide_keep [expr {[$layer getSpacing [$box getDX]] + [$layer getWidth] / 2}]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set along [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
                    lappend straps [list [expr {[$box yMin] - $wide_keep}] [expr {[$box yMax] + $wide_keep}] $along]
                } else {
                    set along [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
                    lappend straps [list [expr {[$box xMin] - $wide_keep}] [expr {[$box xMax] + $wide_keep}] $along]
                }
            }
        }
    }
    set count 0
    set taken 0.0
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        incr count
        set blocked 0
        foreach strap $straps {
            lassign $strap from to along
            if {$track > $from && $track < $to && $along > 0} {
                set blocked [expr {$blocked + $along}]
            }
        }
        set taken [expr {$taken + min(1.0, double($blocked) / $length)}]
    }
    return [list $taken $count [llength $straps]]
}

foreach layer_name $::env(PDN_COUNTED_LAYERS) {
    lassign [strap_share $layer_name] taken count straps
    set share [expr {$taken / $count}]
    puts [format "check_supplies: %s straps (%d) take %.1f of %d tracks over the core, %.1f%% (limit %.0f%%)" \
        $layer_name $straps $taken $count [expr {100 * $share}] [expr {100 * $::env(PDN_TRACK_SHARE_LIMIT)}]]
    if {$share > $::env(PDN_TRACK_SHARE_LIMIT)} {
        lappend faults "$layer_name straps take [format %.1f [expr {100 * $share}]]% of the tracks"
    }
}

foreach fault $faults {
    puts "check_supplies: FAIL $fault"
}
if {[llength $faults] > 0} {
    error "check_supplies: [llength $faults] faults"
}
