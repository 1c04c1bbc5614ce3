# Placement report

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [keepout_box] x1 y1 x2 y2

# Sum cells and area by module
set counts {}
set areas {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$inst getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set group macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
        set group "tap cells"
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> module]} {
            set group $module
        } elseif {[regexp {^_[0-9]+_$} $name]} {
            set group "allier_ecm (top)"
        } else {
            set group "added by the flow"
        }
    }
    dict incr counts $group
    dict set areas $group [expr {([dict exists $areas $group] ? [dict get $areas $group] : 0.0) + $area}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set usable [expr {$core_area - [microns [expr {$x2 - $x1}]] * [microns [expr {[$core yMax] - $y1}]]}]

set lines {}
lappend lines [format "die        %.3f x %.3f um, %.1f um2" [microns [$die dx]] [microns [$die dy]] \
    [expr {[microns [$die dx]] * [microns [$die dy]]}]]
lappend lines [format "core       %.3f x %.3f um, %.1f um2, %.1f um2 beside the keep-out" \
    [microns [$core dx]] [microns [$core dy]] $core_area $usable]
lappend lines [format "cells      %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
lappend lines [format "utilization %.1f%% (cells and macros over the core beside the keep-out), %.1f%% with taps" \
    [expr {100 * ($cell_area + $macro_area) / $usable}] [expr {100 * ($cell_area + $tap_area + $macro_area) / $usable}]]
lappend lines ""
lappend lines [format "%-24s %8s %10s" module cells "area um2"]
foreach group [lsort [dict keys $counts]] {
    lappend lines [format "%-24s %8d %10.1f" $group [dict get $counts $group] [dict get $areas $group]]
}
lappend lines [format "%-24s %8d" total [tcl::mathop::+ {*}[dict values $counts]]]
lappend lines ""

# Report setup and hold at the slow corner on placed wires
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
lappend lines [format "hold  WNS %.1f ps, TNS %.1f ps (before clock tree synthesis)" [worst_slack -min] [total_negative_slack -min]]

set channel [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
foreach line $lines {
    puts $channel $line
    puts "report_place: $line"
}
close $channel
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_worst_path.rpt
