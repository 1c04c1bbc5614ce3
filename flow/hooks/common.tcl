# Floorplan geometry shared by the hooks

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc place_site {} {
    set rows [[ord::get_db_block] getRows]
    if {[llength $rows] > 0} {
        return [[lindex $rows 0] getSite]
    }
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "site $::env(PLACE_SITE) is in no library"
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no library cell $name"
    }
    return $master
}

# Round a coordinate onto a grid that starts at origin
proc snap {value origin pitch {direction nearest}} {
    set steps [expr {double($value - $origin) / $pitch}]
    switch $direction {
        down { set steps [expr {floor($steps)}] }
        up { set steps [expr {ceil($steps)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$origin + int($steps) * $pitch}]
}

# Scan flip-flop that replaces a flip-flop, or an empty string
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

# Keep-out for the process monitor, centred on the north edge of the die
proc keepout_box {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set site [place_site]
    set width [expr {$::env(KEEPOUT_WIDTH_SHARE) * [$die dx]}]
    set height [expr {$::env(KEEPOUT_AREA_SHARE) * [$die dx] * [$die dy] / $width}]
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set x1 [snap [expr {$centre - $width / 2}] [$core xMin] [$site getWidth] down]
    set x2 [snap [expr {$centre + $width / 2}] [$core xMin] [$site getWidth] up]
    set y1 [snap [expr {[$die yMax] - $height}] [$core yMin] [$site getHeight] down]
    return [list $x1 $y1 $x2 [$die yMax]]
}

# Places of the macros: instance name, x, y (lower left) and orientation, in dbu
proc macro_places {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [place_site]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set regfile [find_master fakeregfile_128x64]
    set frame [find_master fakeram7_64x256]
    set width [$regfile getWidth]
    set height [$regfile getHeight]

    # Find the matcher SRAMs by master and their pair by name, and sum the cells of each pair
    set matcher {}
    set frame_inst {}
    set pair_area {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [$inst getMaster]
        set pair ""
        regexp {^u_matcher_pair\[([0-7])\]\.} $name -> pair
        if {$master eq $regfile} {
            if {$pair eq "" || [dict exists $matcher $pair]} {
                error "macros: $name is no matcher SRAM of its own pair"
            }
            dict set matcher $pair $name
        } elseif {$master eq $frame} {
            lappend frame_inst $name
        } elseif {$pair ne ""} {
            set twin [scan_twin [$master getName]]
            if {$twin ne ""} {
                set master [find_master $twin]
            }
            dict incr pair_area $pair [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    if {[dict size $matcher] != 8 || [llength $frame_inst] != 1} {
        error "macros: found [dict size $matcher] matcher SRAMs and [llength $frame_inst] frame SRAMs, expected 8 and 1"
    }

    # The strip between the die edge and the outer column holds the outer column's rate matchers.
    # Its rows must stay 14 um wide beyond the row halo, or they get no tap cells.
    set outer_area 0.0
    foreach pair {1 2 5 6} {
        if {[dict exists $pair_area $pair]} {
            set outer_area [expr {$outer_area + [dict get $pair_area $pair]}]
        }
    }
    set strip_by_area [expr {$outer_area / 2 / $::env(CORE_TARGET_UTILIZATION) / [$core dy]}]
    set strip_by_taps [dbu [expr {$::env(ROW_MIN_WIDTH) + $::env(MACRO_ROWS_HALO_X)}]]
    set strip [snap [expr {max($strip_by_area, $strip_by_taps)}] 0 $site_width up]
    set gap [snap [dbu $::env(MATCHER_COLUMN_GAP)] 0 $site_width up]

    # Two rows of two matcher SRAMs on each side, centred on the core's height
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    # The SRAM pins lie on M4's track pitch from the macro origin, so the macros stand on the least pitch
    # that holds whole rows and whole M4 tracks. The core's edge is on both grids.
    set track_pitch [[[ord::get_db_tech] findLayer $::env(MACRO_PIN_LAYER)] getPitch]
    set macro_pitch $row_height
    while {$macro_pitch % $track_pitch} {
        incr macro_pitch $row_height
    }
    set north_y [snap $middle [$core yMin] $macro_pitch]
    set south_y [snap [expr {$north_y - $height}] [$core yMin] $macro_pitch down]
    set west_outer [expr {[$core xMin] + $strip}]
    set east_outer [snap [expr {[$core xMax] - $strip - $width}] [$core xMin] $site_width down]

    # Where the chip's bump pitch is given, centre each block midway between a VDD and a VSS bump column.
    # A block then draws from a column of each net about a quarter pitch away, where a block under one
    # net's column has the other net's columns half a pitch off. The columns of both nets stand half a
    # pitch apart, centred on the die as in the bump plan. Each block takes the midpoint nearest the die
    # edge that still leaves its outer strip as wide as above.
    if {[info exists ::env(BUMP_PITCH)] && $::env(BUMP_PITCH) ne ""} {
        set die [$block getDieArea]
        set step [expr {[dbu $::env(BUMP_PITCH)] / 2.0}]
        set columns [expr {int([$die dx] / $step) + 1}]
        set first_column [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $step) / 2}]
        set half_block [expr {$width + $gap / 2.0}]
        set west_least [expr {$west_outer + $half_block}]
        set east_most [expr {$east_outer + $width - $half_block}]
        set west_centre [expr {$first_column + (ceil(($west_least - $first_column) / $step - 0.5) + 0.5) * $step}]
        set east_centre [expr {$first_column + (floor(($east_most - $first_column) / $step - 0.5) + 0.5) * $step}]
        set west_outer [snap [expr {$west_centre - $half_block}] [$core xMin] $site_width]
        set east_outer [snap [expr {$east_centre + $half_block - $width}] [$core xMin] $site_width]
        puts [format "macros: blocks centred between bump columns at x %.3f and %.3f um" \
            [microns $west_centre] [microns $east_centre]]
    }
    set west_inner [snap [expr {$west_outer + $width + $gap}] [$core xMin] $site_width up]
    set east_inner [snap [expr {$east_outer - $gap - $width}] [$core xMin] $site_width down]

    # Frame SRAM on the south edge, left of centre, pins facing east towards the allocator.
    # It keeps a row of full width from the west block, so no narrow rows are left between them. Where it
    # can't do that and stay left of the centre, both blocks move north of it instead, just clear of its halo.
    # They stand no higher than that, because their north SRAMs then lie between two VSS bump rows.
    set pin_edge [expr {([$core xMin] + [$core xMax]) / 2 - $::env(FRAME_SRAM_OFFSET) * [$core dx]}]
    set clear [expr {$west_inner + $width + [dbu [expr {2 * $::env(MACRO_ROWS_HALO_X) + $::env(ROW_MIN_WIDTH)}]]}]
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    if {$pin_edge - [$frame getWidth] < $clear && $clear + [$frame getWidth] > $centre} {
        set frame_x [snap [expr {$pin_edge - [$frame getWidth]}] [$core xMin] $site_width up]
        set rise [expr {[snap [expr {[$core yMin] + [$frame getHeight] + [dbu [expr {2 * $::env(MACRO_HALO)}]]}] \
            [$core yMin] $macro_pitch up] - $south_y}]
        if {$rise > 0} {
            incr north_y $rise
            incr south_y $rise
            puts [format "macros: blocks raised %.3f um to clear the frame SRAM" [microns $rise]]
        }
    } else {
        set frame_x [snap [expr {max($pin_edge - [$frame getWidth], $clear)}] [$core xMin] $site_width up]
    }

    # The outer columns hold the pairs whose link pins lie beside the block, so their rate matchers
    # fit in the strip. Pins face the die edge in the outer columns and the core in the inner ones.
    set places {}
    lappend places [list [dict get $matcher 0] $west_inner $north_y MY]
    lappend places [list [dict get $matcher 1] $west_outer $north_y R0]
    lappend places [list [dict get $matcher 2] $west_outer $south_y R0]
    lappend places [list [dict get $matcher 3] $west_inner $south_y MY]
    lappend places [list [dict get $matcher 4] $east_inner $north_y R0]
    lappend places [list [dict get $matcher 5] $east_outer $north_y MY]
    lappend places [list [dict get $matcher 6] $east_outer $south_y MY]
    lappend places [list [dict get $matcher 7] $east_inner $south_y R0]

    lappend places [list [lindex $frame_inst 0] $frame_x [$core yMin] MY]
    return $places
}
