# Hand-off views

set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)

# Read the final layout with the libraries and parasitics of one corner
# Every cell library must belong to that corner. The macros have a typical view only, which every corner reads.
proc read_layout {corner} {
    set tag [string toupper $corner]
    foreach lib $::env(HANDOFF_LIBS) {
        set name [file tail $lib]
        if {[string match asap7sc7p5t_* $name] && ![string match *_${tag}_* $name]} {
            error "handoff: $name is not a $tag library"
        }
        read_liberty $lib
    }
    puts "handoff: $corner corner, [llength $::env(HANDOFF_LIBS)] libraries read"
    read_db $::env(HANDOFF_ODB)
    read_spef $::env(HANDOFF_SPEF)

    # Port budgets count from the built clock tree
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    puts "handoff: [file tail $::env(HANDOFF_SDC)] read"
}

switch $step {
    model {
        read_layout $corner
        puts "handoff: writing the $corner timing model"
        write_timing_model -library_name allier_ecm_$corner -cell_name allier_ecm $output
    }

    abstract {
        read_layout $corner

        # Write the mode's constraints as they apply to the final layout
        write_sdc -digits 4 $::env(HANDOFF_MODE_SDC)
        puts "handoff: [file tail $::env(HANDOFF_MODE_SDC)] written"

        # Write the abstract
        set whole [file rootname $output]_whole.lef
        write_abstract_lef $whole

        # Leave the implant layers out of the obstructions
        # The cells' threshold implants reach the abstract as obstructions, which no router above can use.
        set tech [ord::get_db_tech]
        set input [open $whole r]
        set lef [open $output w]
        set inside 0
        set keep 1
        set dropped {}
        while {[gets $input line] >= 0} {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set inside 1
            } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
                set inside 0
                set keep 1
            } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
                set keep [expr {[[$tech findLayer $name] getType] ne "IMPLANT"}]
                if {!$keep} {
                    lappend dropped $name
                }
            }
            if {$keep} {
                puts $lef $line
            }
        }
        close $input
        close $lef
        puts "handoff: abstract written without the implant layers [join $dropped {, }]"
    }

    check {
        read_liberty $::env(HANDOFF_MODEL)
        set cell allier_ecm_$corner/allier_ecm

        # Wrap the model, with one rx_data and one tx_data bit as ports
        set rx_width [llength [get_lib_pins $cell/rx_data\[*\]]]
        set tx_width [llength [get_lib_pins $cell/tx_data\[*\]]]
        if {$rx_width < 2 || $tx_width < 2} {
            error "handoff: the $corner model has no rx_data or tx_data bus"
        }
        set wrapper [file rootname $output].v
        set channel [open $wrapper w]
        puts $channel "module allier_ecm_probe (clk, rx_bit, tx_bit);"
        puts $channel "  input clk;"
        puts $channel "  input rx_bit;"
        puts $channel "  output tx_bit;"
        puts $channel "  wire \[[expr {$rx_width - 1}]:1\] rx_rest;"
        puts $channel "  wire \[[expr {$tx_width - 1}]:1\] tx_rest;"
        puts $channel "  allier_ecm block (.clk(clk), .rx_data({rx_rest, rx_bit}), .tx_data({tx_rest, tx_bit}));"
        puts $channel "endmodule"
        close $channel
        read_verilog $wrapper
        link_design allier_ecm_probe

        # Time the two bits from the model's clock pin
        set period 1111
        create_clock -name core -period $period [get_ports clk]
        set_propagated_clock [all_clocks]
        set_input_delay 0 -clock core [get_ports rx_bit]
        set_output_delay 0 -clock core [get_ports tx_bit]
        set late [find_timing_paths -to [get_ports tx_bit] -path_delay max]
        set early [find_timing_paths -to [get_ports tx_bit] -path_delay min]
        set setup [find_timing_paths -from [get_ports rx_bit] -path_delay max]
        set hold [find_timing_paths -from [get_ports rx_bit] -path_delay min]
        if {![llength $late] || ![llength $early] || ![llength $setup] || ![llength $hold]} {
            error "handoff: the $corner model has no arc from clk to tx_data\[0\] or from rx_data\[0\] to clk"
        }
        set ends [lmap path [list $late $early $setup $hold] {lindex [get_property $path points] end}]
        set values [list [get_property [lindex $ends 0] arrival] [get_property [lindex $ends 1] arrival] \
            [expr {$period - [get_property [lindex $ends 2] required]}] [get_property [lindex $ends 3] required]]
        set values [lmap value $values {format %.1f $value}]
        puts "handoff: $corner model, tx_data\[0\] clock to output [lindex $values 0] ps late and\
            [lindex $values 1] ps early, rx_data\[0\] setup [lindex $values 2] ps and hold [lindex $values 3] ps"
        set channel [open $output w]
        puts $channel "$corner $values"
        close $channel
    }

    default {
        error "handoff: unknown step $step"
    }
}
