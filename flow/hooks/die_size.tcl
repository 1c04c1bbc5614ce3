# Die size from the netlist

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set site [place_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Sum cell and macro areas, each flip-flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [find_master $twin]
        incr flops
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization $::env(CORE_TARGET_UTILIZATION)
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set area_share $::env(KEEPOUT_AREA_SHARE)
set width_share $::env(KEEPOUT_WIDTH_SHARE)
set needed [expr {($cell_area + $macro_area) / $utilization}]
puts [format "die_size: cells %.1f um2 with %d flip-flops as scan flip-flops, macros %.1f um2" \
    $cell_area $flops $macro_area]

# Find the die height whose core, less the keep-out, holds the cells at the target utilization.
# The keep-out reaches the die edge, so only its part below the core margin is taken from the core.
proc usable_area {height} {
    upvar aspect aspect margin margin area_share area_share width_share width_share
    set width [expr {$aspect * $height}]
    set keepout_width [expr {$width_share * $width}]
    set keepout_height [expr {$area_share * $height / $width_share}]
    return [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $keepout_width * ($keepout_height - $margin)}]
}
set low [expr {4 * $margin}]
set high 10000.0
while {$high - $low > 0.001} {
    set height [expr {($low + $high) / 2}]
    if {[usable_area $height] < $needed} {
        set low $height
    } else {
        set high $height
    }
}

# Round the core up to whole sites and rows
set core_width [expr {ceil(($aspect * $high - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($high - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die_size: the netlist alone gives a die of %.3f x %.3f um" $die_width $die_height]

# Keep the frozen outline, and report the utilization that this netlist gives in it
if {[info exists ::env(FROZEN_DIE_SIZE)] && $::env(FROZEN_DIE_SIZE) ne ""} {
    lassign $::env(FROZEN_DIE_SIZE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    foreach {size step name} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
        if {abs($size / $step - round($size / $step)) > 1e-6} {
            error "die_size: the frozen $name $size um is no whole number of [format %.3f $step] um steps"
        }
    }
    set height [expr {$die_height}]
    set aspect [expr {$die_width / $die_height}]
    set frozen_utilization [expr {($cell_area + $macro_area) / [usable_area $die_height]}]
    puts [format "die_size: frozen outline, %.1f%% utilization of the core beside the keep-out" \
        [expr {100 * $frozen_utilization}]]

    # Stop when the netlist has moved away from the share that the floorplan check holds the layout to
    if {abs($frozen_utilization - $::env(FROZEN_UTILIZATION)) > 0.01} {
        error [format "die_size: the netlist takes %.1f%% of the frozen core, FROZEN_UTILIZATION is %.1f%%" \
            [expr {100 * $frozen_utilization}] [expr {100 * $::env(FROZEN_UTILIZATION)}]]
    }
}

# Hold a derived outline to its area limit, where the variant sets one
if {[info exists ::env(DIE_AREA_LIMIT)] && $::env(DIE_AREA_LIMIT) ne ""} {
    set die_area [expr {$die_width * $die_height}]
    if {$die_area > $::env(DIE_AREA_LIMIT)} {
        error [format "die_size: the die takes %.1f um2, over the limit of %s um2" $die_area $::env(DIE_AREA_LIMIT)]
    }
    puts [format "die_size: die area %.1f um2, within %s um2" $die_area $::env(DIE_AREA_LIMIT)]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "die_size: need %.1f um2 of core beside the keep-out at %.0f%%" $needed [expr {100 * $utilization}]]
puts [format "die_size: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
