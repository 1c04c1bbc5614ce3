# Matcher SRAM of pair 1 moved onto pair 0

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^u_matcher_pair\\?\[0\\?\]\..*u_macro$} [$inst getName]]} {
        set target [$inst getLocation]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^u_matcher_pair\\?\[1\\?\]\..*u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$target
        $inst setPlacementStatus FIRM
        puts "macro_overlap: moved [$inst getName] to $target"
    }
}
