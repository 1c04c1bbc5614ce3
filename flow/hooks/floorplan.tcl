# Keep-out, macros and pins

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Block placement in the keep-out
lassign [keepout_box] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
set die [$block getDieArea]
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um, %.1f%% of the die" \
    [microns $x1] [microns $y1] [microns $x2] [microns $y2] \
    [expr {100.0 * ($x2 - $x1) * ($y2 - $y1) / ([$die dx] * [$die dy])}]]

# Block routing below the lowest layer that may cross it
set blocked {}
set lowest_open [$tech findLayer $::env(KEEPOUT_LOWEST_OPEN_LAYER)]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    if {$layer eq $lowest_open} {
        break
    }
    if {[llength $blocked] == 0 && [$layer getType] ne "ROUTING"} {
        continue
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    lappend blocked [$layer getName]
}
puts "floorplan: keep-out blocks routing on $blocked"

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
