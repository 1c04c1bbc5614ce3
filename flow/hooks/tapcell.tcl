# Rows and tap cells

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# Cut the rows at the keep-out
# A row whose top edge meets the keep-out goes too, because its supply rail would reach into the keep-out.
# The cut leaves a site free on each side, so that the rails end clear of M2's end-of-line keep-out.
lassign [keepout_box] x1 y1 x2 y2
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $origin_x) / $spacing - 1}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west_sites $spacing
    }
    set east_x [expr {[snap $x2 $origin_x $spacing up] + $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient $direction $east_sites $spacing
    }
    incr cut
}
puts "tapcell: cut $cut rows at the keep-out"

# Place tap and end cells, dropping row pieces too narrow for a tap
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)
