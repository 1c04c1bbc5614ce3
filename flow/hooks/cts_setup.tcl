# Clock tree set-up

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# Price clock wires as M5
# The platform's clock estimate (51 ohm/um) is far above the M4 and M5 wires that the tree is routed on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers,
# so they are hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts_setup: took [llength $::sram_clock_pins] SRAM clock pins off their nets"
if {[llength $::sram_clock_pins] != $::env(SRAM_CLOCK_PINS)} {
    error "cts_setup: expected $::env(SRAM_CLOCK_PINS) SRAM clock pins"
}
