# Hand-off read-back

set step $::env(READBACK_STEP)
set report [open $::env(READBACK_OUTPUT) w]

# Print a finding and keep it for the read-back report
proc note {text} {
    puts "readback: $text"
    puts $::report $text
}

# Stop the session on a view that does not read as it should
proc fail {text} {
    error "readback: FAIL $text"
}

# Read the cell libraries of one corner
# The macros have a typical view only, which every corner reads.
proc read_corner_libraries {corner} {
    set tag [string toupper $corner]
    foreach lib $::env(READBACK_LIBS) {
        set name [file tail $lib]
        if {[string match asap7sc7p5t_* $name] && ![string match *_${tag}_* $name]} {
            fail "$name is not a $tag library"
        }
        read_liberty $lib
    }
}

# Read the final netlist's ports: one list of name, direction and width for each port or bus
proc read_port_list {} {
    set channel [open $::env(READBACK_PORTS) r]
    set ports [lmap line [split [string trim [read $channel]] \n] {string trim $line}]
    close $channel
    if {![llength $ports]} {
        fail "$::env(READBACK_PORTS) lists no ports"
    }
    return $ports
}

# Name every bit of a port list
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction width
        if {$width == 0} {
            lappend bits $name
        } else {
            for {set index 0} {$index < $width} {incr index} {
                lappend bits "$name\[$index\]"
            }
        }
    }
    return $bits
}

# Name the first few entries of a list
proc some {names {count 8}} {
    if {[llength $names] <= $count} {
        return [join $names {, }]
    }
    return "[join [lrange $names 0 [expr {$count - 1}]] {, }] and [expr {[llength $names] - $count}] more"
}

# Name a list of port bits with each run of a bus as one range, such as apb_prdata[31:16]
proc ranges {bits} {
    set indices {}
    foreach bit $bits {
        set index -1
        regexp {^(.*)\[(\d+)\]$} $bit -> bit index
        dict lappend indices $bit $index
    }
    set names {}
    foreach name [lsort [dict keys $indices]] {
        set run {}
        foreach index [concat [lsort -integer -decreasing [dict get $indices $name]] {{}}] {
            if {[llength $run] && $index ne "" && $index == [lindex $run end] - 1} {
                lappend run $index
                continue
            }
            if {[llength $run] == 1} {
                lappend names [expr {$run == -1 ? $name : "$name\[$run\]"}]
            } elseif {[llength $run]} {
                lappend names "$name\[[lindex $run 0]:[lindex $run end]\]"
            }
            set run [list $index]
        }
    }
    return [join $names {, }]
}

# Time one port against its clock with no delay outside the block
# An output gives its clock-to-output time, late and early. An input gives the setup and hold times that the
# block asks at the port, counted from the clock edge at the clock port.
proc probe_port {port clock direction} {
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "output"} {
        set_output_delay 0 -clock $clock [get_ports $port]
        set late [find_timing_paths -to [get_ports $port] -path_delay max]
        set early [find_timing_paths -to [get_ports $port] -path_delay min]
        if {![llength $late] || ![llength $early]} {
            fail "no path from $clock reaches $port"
        }
        return [list "clock to output, late" [get_property $late arrival] \
            "clock to output, early" [get_property $early arrival]]
    }
    set_input_delay 0 -clock $clock [get_ports $port]
    set setup [find_timing_paths -from [get_ports $port] -path_delay max]
    set hold [find_timing_paths -from [get_ports $port] -path_delay min]
    if {![llength $setup] || ![llength $hold]} {
        fail "no path from $port reaches a register of $clock"
    }
    return [list setup [expr {$period - [get_property $setup slack]}] hold [expr {-[get_property $hold slack]}]]
}

# Write the figures of the probed ports for the report
proc write_probes {} {
    set channel [open $::env(READBACK_FIGURES) w]
    foreach {port clock direction} {
        tx_data[0] core output
        resp_valid core output
        apb_prdata[0] apb output
        rx_data[0] core input
        open_valid core input
        apb_pwdata[0] apb input
    } {
        foreach {arc value} [probe_port $port $clock $direction] {
            puts $channel [join [list $port $arc [format %.1f $value]] \t]
        }
    }
    close $channel
}

# Check that every driver with a load has parasitics
proc check_annotation {spef} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "no parasitic annotation report for $spef"
    }
    if {[llength $loaded] || $partial} {
        fail "$spef lacks parasitics of loaded drivers ([some $loaded]) or has $partial in part"
    }
    return "$unannotated drivers without parasitics, all on nets without loads"
}

# Tell whether a box overlaps the keep-out
proc in_keepout {x1 y1 x2 y2} {
    lassign $::keepout kx1 ky1 kx2 ky2
    expr {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1}
}

# Compare the layer and the edge of one pin's shapes with the pin order
proc check_pin {view name boxes} {
    if {![llength $boxes]} {
        fail "$name of the $view has no shape on a layer of the technology"
    }
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
    set edges {}
    if {$x1 == 0} {
        lappend edges west
    }
    if {$x2 == $::width} {
        lappend edges east
    }
    if {$y1 == 0} {
        lappend edges south
    }
    if {$y2 == $::height} {
        lappend edges north
    }
    set found [list [join $edges +] [join $layers +]]
    if {$found ne [dict get $::pin_order $name]} {
        fail "$name of the $view is on $found, and the pin order has it on [dict get $::pin_order $name]"
    }
}

# Find the lowest and the highest layer of a wire's shape or via
# A via that the technology lacks is found by the method given, getVia for a signal wire and getBlockVia for a supply.
proc shape_layers {shape block_via} {
    if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        return [list $layer $layer]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape $block_via]
    }
    return [list [$via getBottomLayer] [$via getTopLayer]]
}

# Find the layer names that a LEF or DEF file gives, from its text
# The reader drops a shape on a layer that the technology lacks and goes on, so the text is searched as well.
proc named_layers {path} {
    set channel [open $path r]
    set names {}
    while {![eof $channel]} {
        set chunk [read $channel 8000000]
        append chunk [gets $channel]
        foreach {match name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW|LAYER|LAYERS|RECT|POLYGON)\s+([A-Za-z_][^\s(;]*)} $chunk] {
            dict set names $name 1
        }
    }
    close $channel
    return [dict keys $names]
}

switch $step {
    netlist {
        read_corner_libraries ss
        set netlist $::env(READBACK_NETLIST)
        read_verilog $netlist
        link_design allier_ecm

        # Group the port bits by bus
        set directions {}
        set indices {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            set index -1
            regexp {^(.*)\[(\d+)\]$} $name -> name index
            dict set directions $name [get_property $port direction]
            dict lappend indices $name $index
        }
        set list {}
        foreach name [lsort [dict keys $directions]] {
            set bus [lsort -integer [dict get $indices $name]]
            if {$bus eq "-1"} {
                set width 0
            } elseif {$bus eq [lsearch -all $bus *]} {
                set width [llength $bus]
            } else {
                fail "$name in $netlist is not a bus from bit 0 up"
            }
            lappend list [list $name [dict get $directions $name] $width]
        }

        # Write the port list of the final netlist, or compare another netlist with it
        set bits [llength [get_ports *]]
        set inputs [llength [all_inputs]]
        set outputs [llength [all_outputs]]
        set summary "[file tail $netlist]: top allier_ecm, $bits ports ($inputs inputs, $outputs outputs)\
            in [llength $list] names, [llength [get_cells *]] instances"
        if {[info exists ::env(READBACK_REFERENCE)]} {
            set reference [read_port_list]
            if {$list ne $reference} {
                set missing [lmap port $reference {if {$port in $list} continue; lindex $port 0}]
                set extra [lmap port $list {if {$port in $reference} continue; lindex $port 0}]
                fail "the ports of $netlist differ from the final netlist's: missing [some $missing], other [some $extra]"
            }
            note "$summary, the same ports as the final netlist"
        } else {
            set channel [open $::env(READBACK_PORTS) w]
            puts $channel [join $list \n]
            close $channel
            note $summary
        }
    }

    flat {
        set corner $::env(READBACK_CORNER)
        read_corner_libraries $corner
        read_verilog $::env(READBACK_NETLIST)
        link_design allier_ecm
        set spef [file tail $::env(READBACK_SPEF)]
        read_spef $::env(READBACK_SPEF)
        note "$corner flat: [file tail $::env(READBACK_NETLIST)] with $spef, [check_annotation $spef]"

        # Time the probed ports under the constraints of the timing models
        read_sdc $::env(READBACK_MODEL_SDC)
        write_probes
    }

    model {
        set corner $::env(READBACK_CORNER)
        set model $::env(READBACK_MODEL)
        read_liberty $model
        set cells [get_lib_cells -quiet */allier_ecm]
        if {[llength $cells] != 1 || [get_full_name $cells] ne "allier_ecm_$corner/allier_ecm"} {
            fail "[file tail $model] has no cell allier_ecm in a library allier_ecm_$corner"
        }

        # Compare the model's pins with the netlist's ports
        set ports [read_port_list]
        set bits [port_bits $ports]
        set pins [get_lib_pins -of_objects $cells]
        set names [lmap pin $pins {get_name $pin}]
        set missing [lmap bit $bits {if {$bit in $names} continue; set bit}]
        set extra [lmap name $names {if {$name in $bits} continue; set name}]
        if {[llength $missing] || [llength $extra]} {
            fail "the pins of [file tail $model] differ from the netlist's ports: missing [some $missing], other [some $extra]"
        }
        foreach port $ports {
            lassign $port name direction width
            foreach bit [port_bits [list $port]] {
                set pin [get_lib_pins allier_ecm_$corner/allier_ecm/$bit]
                if {[get_property $pin direction] ne $direction} {
                    fail "$bit is an $direction of the netlist and an [get_property $pin direction] of the model"
                }
            }
        }

        # Instantiate the model in a wrapper with the netlist's ports
        set wrapper $::env(READBACK_WRAPPER)
        set channel [open $wrapper w]
        puts $channel "module allier_ecm_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
        foreach port $ports {
            lassign $port name direction width
            puts $channel "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
        }
        puts $channel "  allier_ecm block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $wrapper
        link_design allier_ecm_wrapper

        # Define the clocks of the functional constraints on the wrapper's ports
        set channel [open $::env(READBACK_FUNC_SDC) r]
        foreach line [split [read $channel] \n] {
            if {[string match "create_clock *" $line]} {
                eval $line
            }
        }
        close $channel
        set_propagated_clock [all_clocks]

        # Find every clock at a clock pin of the model, and count its arcs
        set clock_pins {}
        set found {}
        foreach clock [all_clocks] {
            set port [get_full_name [get_property $clock sources]]
            set pin [get_lib_pins allier_ecm_$corner/allier_ecm/$port]
            if {![get_property $pin is_clock]} {
                fail "clock [get_name $clock] is on $port, which is no clock pin of the model"
            }
            set outputs {}
            set checks {}
            foreach edge [get_timing_edges -from [get_pins block/$port]] {
                set to [get_property $edge to_pin]
                if {[get_property $to direction] eq "output"} {
                    lappend outputs [get_full_name $to]
                } elseif {[get_full_name $to] ne "block/$port"} {
                    lappend checks [get_full_name $to]
                }
            }
            lappend clock_pins $port
            lappend found "[get_name $clock] on $port with arcs to [llength [lsort -unique $outputs]] outputs and\
                checks at [llength [lsort -unique $checks]] inputs"
        }
        foreach pin $pins {
            if {[get_property $pin is_clock] && [get_name $pin] ni $clock_pins} {
                fail "[get_name $pin] is a clock pin of the model, and no clock of the functional constraints is on it"
            }
        }

        # List the pins that no arc of the model passes
        set idle {}
        foreach bit $bits {
            if {$bit in $clock_pins} {
                continue
            }
            set pin [get_pins block/$bit]
            set arcs 0
            foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
                if {[string match block/* [get_full_name [get_property $edge from_pin]]]
                        && [string match block/* [get_full_name [get_property $edge to_pin]]]} {
                    incr arcs
                }
            }
            if {!$arcs} {
                lappend idle $bit
            }
        }
        note "$corner model [file tail $model]: cell allier_ecm, [llength $pins] pins as the netlist's ports,\
            clocks [join $found {, }]"
        note "$corner model: pins without any arc: [expr {[llength $idle] ? [ranges $idle] : "none"}]"
        write_probes
    }

    mode {
        read_corner_libraries ss
        read_verilog $::env(READBACK_NETLIST)
        link_design allier_ecm
        set sdc $::env(READBACK_SDC)
        read_sdc $sdc
        set clocks [lmap clock [all_clocks] {
            format "%s %g ps on %s" [get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]
        }]
        if {![llength $clocks]} {
            fail "[file tail $sdc] defines no clock"
        }

        # List the ports without a delay, as the timer's setup check finds them
        with_output_to_variable text {check_setup -verbose -no_input_delay -no_output_delay -no_clock}
        set findings {}
        foreach line [split [string trim $text] \n] {
            if {[regexp {^Warning: (.*)\.$} $line -> finding]} {
                lappend findings $finding {}
            } elseif {[string trim $line] ne ""} {
                lset findings end [concat [lindex $findings end] [string trim $line]]
            }
        }
        set findings [lmap {finding names} $findings {format "%s (%s)" $finding [ranges $names]}]
        note "[file tail $sdc]: clocks [join $clocks {, }];\
            [expr {[llength $findings] ? [join $findings {; }] : "the setup check finds no port without a delay"}]"
    }

    layout {
        set lefs $::env(READBACK_LEFS)
        foreach lef $lefs {
            read_lef $lef
        }
        read_lef $::env(READBACK_ABSTRACT)
        read_def $::env(READBACK_DEF)
        set db [ord::get_db]
        set tech [$db getTech]
        set block [ord::get_db_block]
        set dbu [$tech getDbUnitsPerMicron]
        set die [$block getDieArea]
        set width [$die dx]
        set height [$die dy]

        # Order the layers from the bottom, and find the top layer and the layers open in the keep-out
        set order {}
        foreach layer [$tech getLayers] {
            dict set order [$layer getName] [dict size $order]
        }
        foreach name [list $::env(READBACK_TOP_LAYER) $::env(READBACK_OPEN_BELOW)] {
            if {![dict exists $order $name]} {
                fail "the technology has no layer $name"
            }
        }
        set top [dict get $order $::env(READBACK_TOP_LAYER)]
        set open_below [dict get $order $::env(READBACK_OPEN_BELOW)]
        set routing [lmap layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            $layer getName
        }]
        set open_layers [lmap name $routing {if {[dict get $order $name] >= $open_below} continue; set name}]
        set above [lmap name [dict keys $order] {if {[dict get $order $name] <= $top} continue; set name}]
        note "technology [file tail [lindex $lefs 0]]: routing layers [join $routing {, }],\
            [expr {[llength $above] ? "and [join $above {, }] above $::env(READBACK_TOP_LAYER)" : "none above $::env(READBACK_TOP_LAYER)"}]"
        if {[llength $above]} {
            fail "the technology has layers above $::env(READBACK_TOP_LAYER)"
        }

        # Check that the abstract and the DEF name no layer that the technology lacks
        foreach path [list $::env(READBACK_ABSTRACT) $::env(READBACK_DEF)] {
            set unknown [lmap name [named_layers $path] {if {[dict exists $order $name]} continue; set name}]
            if {[llength $unknown]} {
                fail "[file tail $path] names layers that the technology lacks: [join $unknown {, }]"
            }
        }

        # Read the pin order
        set channel [open $::env(READBACK_PIN_ORDER) r]
        gets $channel
        set pin_order {}
        while {[gets $channel line] >= 0} {
            lassign [split $line ,] position edge name layer
            dict set pin_order $name [list $edge $layer]
        }
        close $channel
        set bits [port_bits [read_port_list]]
        if {[lsort [dict keys $pin_order]] ne [lsort $bits]} {
            fail "the pin order lists [dict size $pin_order] pins, and they differ from the netlist's [llength $bits] ports"
        }

        # Find the keep-out: the placement blockage on the north edge
        set keepout {}
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box yMax] == [$die yMax]} {
                lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $keepout] != 1} {
            fail "the DEF has [llength $keepout] placement blockages on the north edge, where the keep-out alone should be"
        }
        set keepout [lindex $keepout 0]
        set keepout_um [join [lmap value $keepout {format %.3f [expr {double($value) / $dbu}]}]]

        # Check the abstract
        set master [$db findMaster allier_ecm]
        if {$master eq "NULL"} {
            fail "[file tail $::env(READBACK_ABSTRACT)] has no macro allier_ecm"
        }
        if {[$master getWidth] != $width || [$master getHeight] != $height} {
            fail "the abstract is [$master getWidth] by [$master getHeight], and the DEF's die $width by $height"
        }
        set signal {}
        set supply {}
        set pin_shapes {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set boxes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend pin_shapes {*}$boxes
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supply $name
                continue
            }
            if {![dict exists $pin_order $name]} {
                fail "the abstract has a pin $name that the netlist lacks"
            }
            check_pin abstract $name $boxes
            lappend signal $name
        }
        if {[llength $signal] != [llength $bits]} {
            fail "the abstract has [llength $signal] signal pins, and the netlist [llength $bits] ports"
        }
        if {![llength $supply]} {
            fail "the abstract has no supply pin"
        }
        set obstructed {}
        set covering {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            lappend obstructed $layer
            lassign $keepout kx1 ky1 kx2 ky2
            if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
                dict set covering $layer 1
            }
            lappend pin_shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set obstructed [lsort -unique $obstructed]
        foreach shape $pin_shapes {
            lassign $shape layer x1 y1 x2 y2
            if {[dict get $order $layer] > $top} {
                fail "the abstract has a shape on $layer, above $::env(READBACK_TOP_LAYER)"
            }
            if {$layer in $open_layers && [in_keepout $x1 $y1 $x2 $y2]} {
                fail "the abstract has a shape on $layer in the keep-out ($x1 $y1 $x2 $y2)"
            }
        }
        set closed [lmap name $routing {if {$name in $open_layers} continue; set name}]
        foreach name $closed {
            if {![dict exists $covering $name]} {
                fail "the abstract leaves the keep-out open on $name"
            }
        }
        foreach name $routing {
            if {$name ni $obstructed} {
                fail "the abstract does not obstruct $name"
            }
        }
        note "abstract [file tail $::env(READBACK_ABSTRACT)]: macro allier_ecm,\
            [format %.3f [expr {double($width) / $dbu}]] by [format %.3f [expr {double($height) / $dbu}]] um as the DEF's die,\
            [llength $signal] signal pins as the netlist's ports, each on the layer and edge of the pin order,\
            [llength $supply] supply pins ([join [lsort $supply] {, }]), obstructions on [join $obstructed {, }]"
        note "abstract: no shape above $::env(READBACK_TOP_LAYER); the keep-out ($keepout_um um) is open on\
            [join $open_layers {, }] and obstructed on [join $closed {, }]"

        # Check the DEF's pins
        set signal 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {![dict exists $pin_order $name]} {
                fail "the DEF has a pin $name that the netlist lacks"
            }
            set boxes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            check_pin DEF $name $boxes
            incr signal
        }
        if {$signal != [llength $bits]} {
            fail "the DEF has $signal signal pins, and the netlist [llength $bits] ports"
        }

        # Check the cells, wires and vias of the DEF against the top layer and the keep-out
        set cells 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr cells
            }
        }
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        set highest 0
        set crossing {}
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                $shapes begin $wire
                while {[$shapes next $shape]} {
                    lassign [shape_layers $shape getVia] layer upper
                    set highest [expr {max($highest, [dict get $order [$upper getName]])}]
                    if {[in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                        dict incr crossing [list signal [$layer getName] [$shape isVia]]
                    }
                }
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    lassign [shape_layers $box getBlockVia] layer upper
                    set highest [expr {max($highest, [dict get $order [$upper getName]])}]
                    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                        dict incr crossing [list supply [$layer getName] [$box isVia]]
                    }
                }
            }
        }
        set highest [lindex [dict keys $order] $highest]
        if {[dict get $order $highest] > $top} {
            fail "the DEF has wires on $highest, above $::env(READBACK_TOP_LAYER)"
        }
        set inside {}
        set over {}
        foreach key [lsort [dict keys $crossing]] {
            lassign $key kind layer via
            set text "[dict get $crossing $key] $kind [expr {$via ? "vias up from" : "wires on"}] $layer"
            if {$layer in $open_layers} {
                lappend inside $text
            } else {
                lappend over $text
            }
        }
        if {$cells || [llength $inside]} {
            fail "the DEF has $cells cells in the keep-out, and [expr {[llength $inside] ? [join $inside {, }] : "no wires"}] there"
        }
        note "DEF [file tail $::env(READBACK_DEF)]: die [format %.3f [expr {double($width) / $dbu}]] by\
            [format %.3f [expr {double($height) / $dbu}]] um, $signal signal pins as the netlist's ports, each on the layer\
            and edge of the pin order, [llength [$block getInsts]] instances, highest layer in use $highest"
        note "DEF: the keep-out ($keepout_um um, a placement blockage) holds no cell and no wire or via on\
            [join $open_layers {, }]; [expr {[llength $over] ? "[join $over {, }] cross it" : "nothing crosses it"}];\
            the DEF has [llength [$block getObstructions]] routing blockages"

        # Pass the die and the keep-out to the GDS check
        set channel [open $::env(READBACK_LAYOUT) w]
        puts $channel "die [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]"
        puts $channel "keepout $keepout_um"
        puts $channel "open $open_layers"
        close $channel
    }

    report {
        set work $::env(READBACK_WORK)
        set misses {}
        puts $report "allier_ecm hand-off read-back"
        puts $report ""
        puts $report "Each view below was read in a fresh session. Times are in ps."

        # Gather the findings of the sessions
        foreach {title sessions} {
            Netlists {netlist_final netlist_synth}
            "Abstract and DEF, with the seven-metal technology" layout
            GDS gds
            "Mode constraints" {sdc_func sdc_shift}
            "Timing models, each in a wrapper" {model_ss model_tt model_ff}
            "Flat netlist with the SPEF of each corner" {flat_ss flat_tt flat_ff}
        } {
            puts $report "\n$title\n"
            foreach session $sessions {
                set channel [open $work/readback_$session.txt r]
                set text [string trim [read $channel]]
                close $channel
                if {$text eq ""} {
                    fail "the $session session found nothing"
                }
                puts $report $text
            }
        }

        # Set the arcs of each model beside the flat figures of its corner
        # A model that misses its flat figure by more than 5 ps or 2% was made from other libraries or another layout.
        puts $report "\nModel arcs beside the flat netlist, which they must meet within 5 ps or 2%\n"
        set format "%-6s  %-14s  %-22s  %8s  %8s  %8s"
        puts $report [format $format corner port arc model flat "model - flat"]
        foreach corner {ss tt ff} {
            foreach source {model flat} {
                set channel [open $work/figures_${source}_$corner.txt r]
                set figures($source) {}
                foreach line [split [string trim [read $channel]] \n] {
                    lassign [split $line \t] port arc value
                    dict set figures($source) [list $port $arc] $value
                }
                close $channel
            }
            if {[lsort [dict keys $figures(model)]] ne [lsort [dict keys $figures(flat)]]} {
                fail "the $corner model and the flat netlist were timed on different ports"
            }
            dict for {key value} $figures(model) {
                set flat [dict get $figures(flat) $key]
                set miss [expr {$value - $flat}]
                puts $report [format $format $corner {*}$key $value $flat [format %.1f $miss]]
                if {abs($miss) > max(5.0, 0.02 * abs($flat))} {
                    lappend misses "$corner [join $key {, }]"
                }
            }
        }
        flush $report
        if {[llength $misses]} {
            fail "the models miss their flat figures: [join $misses {; }]"
        }
    }

    default {
        fail "unknown step $step"
    }
}

close $report
