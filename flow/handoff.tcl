# Hand-off views

set step $::env(HANDOFF_STEP)
set output $::env(HANDOFF_OUTPUT)

# Read the final layout with the libraries and parasitics of one corner
# Every cell library must belong to that corner. The macros have a typical view only, which every corner reads.
proc read_layout {corner} {
    set tag [string toupper $corner]
    foreach lib $::env(HANDOFF_LIBS) {
        set name [file tail $lib]
        if {[string match asap7sc7p5t_* $name] && ![string match *_${tag}_* $name]} {
            error "handoff: $name is not a $tag library"
        }
        read_liberty $lib
    }
    puts "handoff: $corner corner, [llength $::env(HANDOFF_LIBS)] libraries read"
    read_db $::env(HANDOFF_ODB)
    read_spef $::env(HANDOFF_SPEF)

    # Port budgets count from the built clock tree
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    puts "handoff: [file tail $::env(HANDOFF_SDC)] read"
}

# Cut one rectangle out of another, as a list of up to four rectangles: below, above, left and right
proc rectangle_minus {rectangle hole} {
    lassign $rectangle x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        return [list $rectangle]
    }
    set pieces {}
    if {$hy1 > $y1} {
        lappend pieces [list $x1 $y1 $x2 $hy1]
    }
    if {$hy2 < $y2} {
        lappend pieces [list $x1 $hy2 $x2 $y2]
    }
    set low [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$hx1 > $x1} {
        lappend pieces [list $x1 $low $hx1 $high]
    }
    if {$hx2 < $x2} {
        lappend pieces [list $hx2 $low $x2 $high]
    }
    return $pieces
}

switch $step {
    model {
        set corner $::env(HANDOFF_CORNER)
        read_layout $corner
        puts "handoff: writing the $corner timing model"
        write_timing_model -library_name allier_ecm_$corner -cell_name allier_ecm $output
    }

    constraints {
        read_layout $::env(HANDOFF_CORNER)

        # Write the mode's constraints as they apply to the final layout
        write_sdc -digits 4 $output
        puts "handoff: [file tail $output] written"
    }

    abstract {
        read_db $::env(HANDOFF_ODB)

        # Write the abstract, with every layer in use obstructed over the whole die
        set whole [file rootname $output]_whole.lef
        write_abstract_lef -bloat_occupied_layers $whole

        # Find the rectangles that the layout keeps free of wires, layer by layer
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]
        set dbu [$block getDbUnitsPerMicron]
        set kept_free {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                dict lappend kept_free [$layer getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {double($value) / $dbu}
                }]
            }
        }
        if {![dict size $kept_free]} {
            error "handoff: the layout has no routing obstruction, so the abstract would close the keep-out"
        }

        # Copy the abstract, without the implant layers and with the free rectangles cut out of the obstructions
        # The cells' threshold implants reach the abstract as obstructions, which no router above can use.
        set input [open $whole r]
        set lef [open $output w]
        set inside 0
        set keep 1
        set dropped {}
        set opened {}
        while {[gets $input line] >= 0} {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set inside 1
            } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
                set inside 0
                set keep 1
            } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
                set keep [expr {[[$tech findLayer $name] getType] ne "IMPLANT"}]
                if {!$keep} {
                    lappend dropped $name
                }
            } elseif {$inside && $keep && [dict exists $kept_free $name] \
                    && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
                set pieces [list [list $x1 $y1 $x2 $y2]]
                foreach free [dict get $kept_free $name] {
                    set pieces [concat {*}[lmap piece $pieces {rectangle_minus $piece $free}]]
                }
                foreach piece $pieces {
                    puts $lef "${indent}RECT [join [lmap value $piece {format %.4f $value}]] ;"
                }
                lappend opened $name
                continue
            }
            if {$keep} {
                puts $lef $line
            }
        }
        close $input
        close $lef
        puts "handoff: abstract written without the implant layers [join $dropped {, }]"
        puts "handoff: abstract open where the layout keeps free of wires, on [join [lsort -unique $opened] {, }]"
    }

    default {
        error "handoff: unknown step $step"
    }
}
