# Macro check

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set grid [$tech getManufacturingGrid]
lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set regfile [find_master fakeregfile_128x64]
set frame [find_master fakeram7_64x256]
set faults {}

# Side that a macro's pins face; both macros have their pins on the west edge in R0
proc pins_face {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

# Hold every macro to the core, the grid and the keep-out
set macros {}
set matchers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMax] > $keepout_x1 && [$box xMin] < $keepout_x2 && [$box yMax] > $keepout_y1 && [$box yMin] < $keepout_y2} {
        lappend faults "$name enters the keep-out"
    }
    if {[$inst getMaster] eq $regfile && [regexp {^u_matcher_pair\[([0-7])\]\.} $name -> pair]} {
        dict set matchers $pair $inst
    } elseif {[$inst getMaster] eq $frame} {
        set frame_inst $inst
    } else {
        lappend faults "$name is no macro of the floorplan"
    }
}

# Check that no two macros overlap
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}

# Check the matcher SRAMs: two rows of two a side, outer pins to the die edge, inner pins to the core
if {[dict size $matchers] != 8 || ![info exists frame_inst]} {
    lappend faults "found [dict size $matchers] matcher SRAMs and [expr {[info exists frame_inst]}] frame SRAM, expected 8 and 1"
} else {
    foreach {side pairs} {west {0 1 2 3} east {4 5 6 7}} {
        foreach {first second} $pairs {
            set a [dict get $matchers $first]
            set b [dict get $matchers $second]
            if {[[$a getBBox] yMin] != [[$b getBBox] yMin]} {
                lappend faults "pairs $first and $second are not in one row"
            }
            set outer [expr {([[$a getBBox] xMin] < [[$b getBBox] xMin]) == ($side eq "west") ? $a : $b}]
            set inner [expr {$outer eq $a ? $b : $a}]
            foreach {inst role} [list $outer outer $inner inner] {
                set box [$inst getBBox]
                if {(([$box xMin] + [$box xMax]) / 2 < $centre) != ($side eq "west")} {
                    lappend faults "[$inst getName] is not on the $side side"
                }
                if {($role eq "outer") != ([pins_face $inst] eq $side)} {
                    lappend faults "[$inst getName] in the $role column faces [pins_face $inst]"
                }
            }
        }
        lassign $pairs north_a north_b south_a south_b
        if {[[[dict get $matchers $north_a] getBBox] yMin] < [[[dict get $matchers $south_a] getBBox] yMax]} {
            lappend faults "pairs $north_a and $north_b are not north of $south_a and $south_b"
        }
    }

    # Frame SRAM on the south edge, left of centre, pins to the east
    set box [$frame_inst getBBox]
    if {[$box yMin] != [$core yMin] || [$box xMax] > $centre || [pins_face $frame_inst] ne "east"} {
        lappend faults "the frame SRAM is not flush south, left of centre with its pins to the east"
    }
}

foreach fault $faults {
    puts "check_macros: FAIL $fault"
}
if {[llength $faults] > 0} {
    error "check_macros: [llength $faults] faults"
}
puts "check_macros: [llength $macros] macros legal, apart and in their floorplan places"
