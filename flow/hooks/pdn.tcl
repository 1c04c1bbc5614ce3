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
# M6 and M7 carry the bump current across the die, so they take the widest legal straps at a pitch
# that keeps them near 16% of their tracks, under the 20% limit.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock M6 to M7 vias stand closer than the DRC deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grid: M5 straps over the macros' M4 supply pins, joined to the M6 straps
# The first strap stands 1 um in from the edge, clear of the signal pins.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_64x256} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
