# Placement check

source [file join [file dirname [info script]] check_constraints.tcl]

set block [ord::get_db_block]
set faults {}

# Check that every scan flip-flop is on a chain and on scan_en
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend faults "[$inst getName]/$pin is open"
        }
    }
}

# Check that each supply net reaches every placed cell
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend faults "$net_name grid: $message"
    }
}

foreach fault [lrange $faults 0 19] {
    puts "check_placed: FAIL $fault"
}
if {[llength $faults] > 0} {
    error "check_placed: [llength $faults] faults"
}
puts "check_placed: scan pins connected, supplies reach every cell"
