# Pin order

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# List the pins of bus bits from high to low or low to high
proc bits {name high low} {
    set names {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Link pins of one phy, receive then transmit
proc phy_pins {phy} {
    set data_high [expr {32 * $phy + 31}]
    set data_low [expr {32 * $phy}]
    set tag_high [expr {2 * $phy + 1}]
    set tag_low [expr {2 * $phy}]
    set names [list "rx_valid\[$phy\]"]
    lappend names {*}[bits rx_data $data_high $data_low] {*}[bits rx_tag $tag_high $tag_low] "rx_ready\[$phy\]"
    lappend names "tx_valid\[$phy\]"
    lappend names {*}[bits tx_data $data_high $data_low] {*}[bits tx_tag $tag_high $tag_low] "tx_ready\[$phy\]"
    return $names
}

# Spread pins evenly over a stretch of one edge, in list order
set ::pin_order {}
proc place_stretch {names layer edge from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {double($to - $from) / $count}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: the design has no port $name"
        }
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west { set location [list 0 [microns $along]] }
            east { set location [list [microns [$die xMax]] [microns $along]] }
            south { set location [list [microns $along] 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend ::pin_order [list $edge $name $layer]
        incr index
    }
}

# Phys 0 to 7 on the west edge and 8 to 15 on the east, north to south in link-layer order
set slot [expr {double([$core dy]) / 8}]
for {set place 0} {$place < 8} {incr place} {
    set top [expr {[$core yMax] - $place * $slot}]
    place_stretch [phy_pins $place] $::env(LINK_PIN_LAYER) west $top [expr {$top - $slot}]
    place_stretch [phy_pins [expr {$place + 8}]] $::env(LINK_PIN_LAYER) east $top [expr {$top - $slot}]
}

# South edge, west to east: OPEN bus under the frame SRAM
set frame_master [find_master fakeram7_64x256]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $frame_master} {
        set frame_box [$inst getBBox]
    }
}
set frame_x [$frame_box xMin]
set frame_width [$frame_box dx]
set open_pins [list open_valid {*}[bits open_data 0 63] open_last {*}[bits open_src_phy 0 3] \
    {*}[bits open_dst_port 0 3] open_ready]
place_stretch $open_pins $::env(SOUTH_PIN_LAYER) south $frame_x [expr {$frame_x + $frame_width}]

# Clock, reset and test pins at the centre, then the response bus under the allocator and APB
set width [$die dx]
set test_pins [list clk rst_n scan_en test_mode {*}[bits scan_in 0 7] {*}[bits scan_out 0 7]]
set test_from [expr {max(0.46 * $width, $frame_x + $frame_width + [dbu 1.0])}]
place_stretch $test_pins $::env(SOUTH_PIN_LAYER) south $test_from [expr {0.54 * $width}]
set response_pins [list resp_valid {*}[bits resp_data 0 15] resp_ready]
place_stretch $response_pins $::env(SOUTH_PIN_LAYER) south [expr {0.56 * $width}] [expr {0.62 * $width}]
set apb_pins [list pclk presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 0 11] \
    {*}[bits apb_pwdata 0 31] {*}[bits apb_prdata 0 31] apb_pready apb_pslverr]
place_stretch $apb_pins $::env(SOUTH_PIN_LAYER) south [expr {0.64 * $width}] [expr {0.80 * $width}]

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "pins: [llength $missing] ports have no place in the pin order, such as [lrange $missing 0 4]"
}

# Write the pin order for chip integration
set channel [open $::env(RESULTS_DIR)/allier_ecm_pins.csv w]
puts $channel "order,edge,pin,layer,x_um,y_um"
set order 0
foreach entry $::pin_order {
    lassign $entry edge name layer
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    puts $channel [format "%d,%s,%s,%s,%.3f,%.3f" $order $edge $name $layer \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr order
}
close $channel
puts "pins: placed $order pins, order in $::env(RESULTS_DIR)/allier_ecm_pins.csv"
