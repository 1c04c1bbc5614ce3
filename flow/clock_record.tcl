# Clock arrival record

foreach lib $::env(RECORD_LIBS) {
    read_liberty $lib
}
foreach lef $::env(RECORD_LEFS) {
    read_lef $lef
}
read_def $::env(RECORD_DEF)
read_spef $::env(RECORD_SPEF)
read_sdc $::env(RECORD_SDC)
set_propagated_clock [all_clocks]
puts "record: $::env(RECORD_CORNER) corner, [llength [get_cells -hierarchical *]] instances"

# Report the latency range of each clock over its registers and macros
foreach clock {core apb} {
    report_clock_latency -clock $clock -digits 1
}

# Print one path's clock network delays at launch and capture: print_path KIND SIDE ARGUMENTS
proc print_path {macro kind side args} {
    set scratch $::env(RECORD_SCRATCH)
    report_checks {*}$args -path_delay $side -format full -digits 1 > $scratch
    set file [open $scratch]
    set report [read $file]
    close $file
    set start ""
    set end ""
    set delays {}
    set slack ""
    foreach line [split $report "\n"] {
        regexp {^Startpoint: (\S+)} $line -> start
        regexp {^Endpoint: (\S+)} $line -> end
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay]} {
            lappend delays $delay
        }
        regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack
    }
    if {[llength $delays] != 2 || $slack eq ""} {
        error "record: FAIL no $side path $kind $macro"
    }
    puts [format "record: %-36s %-4s %-3s launch %6s ps  capture %6s ps  slack %7s ps  %s -> %s" \
        $macro $kind $side [lindex $delays 0] [lindex $delays 1] $slack $start $end]
}

# Time the worst path into and out of each SRAM against its flip-flops
set macros [get_cells -hierarchical *u_macro]
if {[llength $macros] != 9} {
    error "record: FAIL [llength $macros] macros found, 9 expected"
}
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set macro [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clocks [lmap pin [get_pins -of_objects $cell] { if {![string match *clk [get_full_name $pin]]} continue; set pin }]
    foreach side {max min} {
        print_path $macro into $side -to $inputs
        print_path $macro from $side -from $clocks
    }
}
