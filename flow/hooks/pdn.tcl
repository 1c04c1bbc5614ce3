# Power grid

source [file join [file dirname [info script]] common.tcl]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5, M6 and M7
# M5 stops at the keep-out's routing blockage, while M6 and M7 cross it. The M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 and M7 carry the bump current across the die, so they take the widest legal straps at an
# 8.64 um pitch. Both close to 5.76 um over the matcher SRAM blocks, because the SRAMs and the rate
# matchers beside them draw their current from bump columns up to 25 um away: M6 across the
# blocks' rows, M7 across the west and east strips that hold the blocks. Both layers stay under
# the 20% limit.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_low [expr {double([$core yMin]) / $dbu}]
set core_high [expr {double([$core yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_middle [expr {($core_left + $core_right) / 2}]
set band_low $core_high
set band_high $core_low
set west_edge $core_left
set east_edge $core_right
set west_far $core_right
set east_far $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set band_low [expr {min($band_low, double([$box yMin]) / $dbu)}]
  set band_high [expr {max($band_high, double([$box yMax]) / $dbu)}]
  if {[$box xMax] / $dbu < $core_middle} {
    set west_edge [expr {max($west_edge, double([$box xMax]) / $dbu)}]
    set west_far [expr {min($west_far, double([$box xMin]) / $dbu)}]
  } else {
    set east_edge [expr {min($east_edge, double([$box xMin]) / $dbu)}]
    set east_far [expr {max($east_far, double([$box xMax]) / $dbu)}]
  }
}
if {$band_low >= $band_high} {
  error "pdn: no matcher SRAM found for the dense M6 band"
}

# Count the M6 pairs below, across and above the band
set sparse 8.64
set dense 5.76
set below [expr {int(floor(($band_low - $core_low - 2.7) / $sparse))}]
set band_offset [expr {2.7 + $below * $sparse}]
set across [expr {int(ceil(($band_high - $core_low - $band_offset) / $dense)) + 1}]
set above_offset [expr {$band_offset + ($across - 1) * $dense + $sparse}]
set above [expr {int(floor(($core_high - $core_low - $above_offset - 0.64) / $sparse)) + 1}]
puts [format "pdn: M6 pairs %d at %.2f um, %d at %.2f um from %.2f um, %d at %.2f um from %.2f um" \
  $below $sparse $across $dense [expr {$core_low + $band_offset}] $above $sparse [expr {$core_low + $above_offset}]]
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $sparse -offset 2.7 -number_of_straps $below
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $dense -offset $band_offset -number_of_straps $across
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $sparse -offset $above_offset -number_of_straps $above

if {[info exists ::env(BUMP_PITCH)] && $::env(BUMP_PITCH) ne ""} {
  # Count the M7 pairs from the core's edge to each block's nearer bump column, across the block out to its
  # other column, between the blocks, and on to the other edge
  # Where each block stands midway between a VDD and a VSS bump column, those columns feed it from a
  # quarter pitch off its centre. Dense straps then span only the block and the reach out to its two
  # columns, and the strips beside the die edges, which have columns of their own, keep the sparse pitch.
  set reach [expr {$::env(BUMP_PITCH) / 4.0}]
  set west_centre [expr {($west_far + $west_edge) / 2}]
  set east_centre [expr {($east_edge + $east_far) / 2}]
  set outer [expr {int(floor(($west_centre - $reach - $core_left - 2.7) / $sparse))}]
  set west_offset [expr {2.7 + $outer * $sparse}]
  set west [expr {int(ceil(($west_centre + $reach - $core_left - $west_offset) / $dense)) + 1}]
  set middle_offset [expr {$west_offset + ($west - 1) * $dense + $sparse}]
  set middle [expr {int(floor(($east_centre - $reach - $core_left - $middle_offset) / $sparse))}]
  set east_offset [expr {$middle_offset + $middle * $sparse}]
  set east [expr {int(ceil(($east_centre + $reach - $core_left - $east_offset) / $dense)) + 1}]
  set far_offset [expr {$east_offset + ($east - 1) * $dense + $sparse}]
  set far [expr {int(floor(($core_right - $core_left - $far_offset - 0.64) / $sparse)) + 1}]
  puts [format "pdn: M7 pairs %d at %.2f um, %d at %.2f um from %.2f um, %d at %.2f um from %.2f um, %d at %.2f um from %.2f um, %d at %.2f um from %.2f um" \
    $outer $sparse $west $dense [expr {$core_left + $west_offset}] $middle $sparse [expr {$core_left + $middle_offset}] \
    $east $dense [expr {$core_left + $east_offset}] $far $sparse [expr {$core_left + $far_offset}]]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $sparse -offset 2.7 -number_of_straps $outer
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $dense -offset $west_offset -number_of_straps $west
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $sparse -offset $middle_offset -number_of_straps $middle
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $dense -offset $east_offset -number_of_straps $east
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $sparse -offset $far_offset -number_of_straps $far
} else {
  # Count the M7 pairs in the west strip, between the strips and in the east strip
  set west [expr {int(ceil(($west_edge - $core_left - 2.7) / $dense)) + 1}]
  set middle_offset [expr {2.7 + ($west - 1) * $dense + $sparse}]
  set middle [expr {int(floor(($east_edge - $core_left - $middle_offset) / $sparse))}]
  set east_offset [expr {$middle_offset + $middle * $sparse}]
  set east [expr {int(floor(($core_right - $core_left - $east_offset - 0.64) / $dense)) + 1}]
  puts [format "pdn: M7 pairs %d at %.2f um, %d at %.2f um from %.2f um, %d at %.2f um from %.2f um" \
    $west $dense $middle $sparse [expr {$core_left + $middle_offset}] $east $dense [expr {$core_left + $east_offset}]]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $dense -offset 2.7 -number_of_straps $west
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $sparse -offset $middle_offset -number_of_straps $middle
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $dense -offset $east_offset -number_of_straps $east
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Fill each M6 to M7 crossing with cuts 78 nm apart, the closest that the DRC deck allows. The
# stock arrays stand too close, and a 340 nm column pitch left 14 cuts where a bump's current
# of about 9 mA goes down.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grid: M5 straps over the macros' M4 supply pins, joined to the M6 straps
# The first strap stands 1 um in from the edge, clear of the signal pins.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_64x256} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
