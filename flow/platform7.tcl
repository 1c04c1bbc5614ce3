# Seven-metal platform

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh platform7.tcl SOURCE_PLATFORM TARGET_PLATFORM TOP_LAYER"
    exit 2
}
lassign $argv source_dir target_dir top_layer

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc fail {message} {
    puts stderr "platform7: ERROR: $message"
    exit 1
}

# Split a LEF file into top-level statements and blocks
proc lef_blocks {text} {
    set blocks {}
    set current {}
    set name {}
    foreach line [split $text "\n"] {
        if {$name eq ""} {
            if {[regexp {^(LAYER|VIA|VIARULE|SITE|MACRO)\s+([^\s;]+)(\s+\w+)*\s*$} $line -> kind object]} {
                set name $object
                set current [list $line]
                set block_kind $kind
                continue
            }
            lappend blocks [list text {} [list $line]]
            continue
        }
        lappend current $line
        if {[regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $name]\\s*$" $line]} {
            lappend blocks [list $block_kind $name $current]
            set name {}
        }
    }
    if {$name ne ""} {
        fail "LEF block $name has no END"
    }
    return $blocks
}

# Find the layers above the top layer
set tech_name [file tail [glob -nocomplain $source_dir/lef/*_tech_*.lef]]
if {[llength $tech_name] != 1} {
    fail "expected one technology LEF in $source_dir/lef, found [llength $tech_name]"
}
set tech_text [read_text $source_dir/lef/$tech_name]
set blocks [lef_blocks $tech_text]
set dropped {}
set above 0
set seen_top 0
foreach block $blocks {
    lassign $block kind name lines
    if {$kind ne "LAYER"} {
        continue
    }
    set type {}
    regexp {TYPE\s+(\w+)} [join $lines "\n"] -> type
    if {$type ni {ROUTING CUT}} {
        continue
    }
    if {$above} {
        lappend dropped $name
    }
    if {$name eq $top_layer} {
        set above 1
        set seen_top 1
    }
}
if {!$seen_top} {
    fail "layer $top_layer is not a routing layer of $tech_name"
}
if {[llength $dropped] == 0} {
    fail "no layer lies above $top_layer"
}
puts "platform7: dropping layers $dropped"

proc names_dropped {text} {
    foreach layer $::dropped {
        if {[regexp "(^|\[^A-Za-z0-9_\])${layer}(\[^A-Za-z0-9_\]|$)" $text]} {
            return 1
        }
    }
    return 0
}

# Write the technology LEF without them
file mkdir $target_dir/lef
set kept {}
set removed {}
foreach block $blocks {
    lassign $block kind name lines
    set body [join $lines "\n"]
    if {$kind in {LAYER VIA VIARULE} && ($name in $dropped || [names_dropped $body])} {
        lappend removed "$kind $name"
        continue
    }
    lappend kept $body
}
write_text $target_dir/lef/$tech_name [join $kept "\n"]
puts "platform7: technology LEF without [join $removed {, }]"

# Link the cell and macro views
foreach path [glob $source_dir/lef/*.lef] {
    if {[file tail $path] ne $tech_name} {
        file delete $target_dir/lef/[file tail $path]
        file link -symbolic $target_dir/lef/[file tail $path] $path
    }
}
foreach folder {lib gds drc verilog yoSys ram} {
    if {[file exists $source_dir/$folder]} {
        file delete $target_dir/$folder
        file link -symbolic $target_dir/$folder $source_dir/$folder
    }
}
foreach name {liberty_suppressions.tcl rcx_patterns.rules constraints.sdc fakeram.cfg} {
    if {[file exists $source_dir/$name]} {
        file delete $target_dir/$name
        file link -symbolic $target_dir/$name $source_dir/$name
    }
}

# Drop the lines that name a dropped layer
proc filter_lines {source target} {
    set lines {}
    set count 0
    foreach line [split [read_text $source] "\n"] {
        if {[names_dropped $line]} {
            incr count
            continue
        }
        lappend lines $line
    }
    write_text $target [join $lines "\n"]
    return $count
}

file mkdir $target_dir/openRoad
file delete -force $target_dir/openRoad/pdn
file link -symbolic $target_dir/openRoad/pdn $source_dir/openRoad/pdn
file copy -force $source_dir/openRoad/tapcell.tcl $target_dir/openRoad/tapcell.tcl
set count [filter_lines $source_dir/openRoad/make_tracks.tcl $target_dir/openRoad/make_tracks.tcl]
puts "platform7: tracks without $count lines"
set count [filter_lines $source_dir/setRC.tcl $target_dir/setRC.tcl]
puts "platform7: RC settings without $count lines"

# Bound the router at the top layer
set text "set_global_routing_layer_adjustment \$::env(MIN_ROUTING_LAYER)-$top_layer 0.25\n"
append text "set_routing_layers -clock \$::env(MIN_CLK_ROUTING_LAYER)-$top_layer\n"
append text "set_routing_layers -signal \$::env(MIN_ROUTING_LAYER)-$top_layer\n"
write_text $target_dir/fastroute.tcl $text

# Take the dropped layers out of the KLayout technology and layer properties
file mkdir $target_dir/KLayout
set lyt [read_text $source_dir/KLayout/asap7.lyt]
set gds_numbers {}
if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $lyt -> entries]} {
    fail "no LEF/DEF layer map in asap7.lyt"
}
set kept {}
foreach entry [split $entries ";"] {
    if {[regexp {'(\S+?)(\.\w+)?\s*:\s*(\d+)/\d+'} $entry -> layer suffix number] && $layer in $dropped} {
        dict set gds_numbers $number $layer
        continue
    }
    lappend kept $entry
}
set lyt [string map [list "layer_map($entries)" "layer_map([join $kept {;}])"] $lyt]
set lines {}
foreach line [split $lyt "\n"] {
    if {[regexp {<(connection|symbols)>} $line] && [names_dropped $line]} {
        continue
    }
    lappend lines $line
}
write_text $target_dir/KLayout/asap7.lyt [join $lines "\n"]

set lyp [read_text $source_dir/KLayout/asap7.lyp]
set output {}
set count 0
set start 0
while {[regexp -start $start -indices {<properties>.*?</properties>\n?} $lyp range]} {
    lassign $range first last
    append output [string range $lyp $start [expr {$first - 1}]]
    set entry [string range $lyp $first $last]
    if {[regexp {<source>(\d+)/} $entry -> number] && [dict exists $gds_numbers $number]} {
        incr count
    } else {
        append output $entry
    }
    set start [expr {$last + 1}]
}
append output [string range $lyp $start end]
write_text $target_dir/KLayout/asap7.lyp $output
puts "platform7: KLayout without GDS layers [lsort -integer [dict keys $gds_numbers]] ($count display entries)"

# Seven-metal settings on top of the installed platform
set text "include $source_dir/config.mk\n\n"
append text "export MAX_ROUTING_LAYER = $top_layer\n"
write_text $target_dir/config.mk $text

# Check the result
foreach path [list lef/$tech_name openRoad/make_tracks.tcl setRC.tcl fastroute.tcl] {
    if {[names_dropped [read_text $target_dir/$path]]} {
        fail "$path still names one of $dropped"
    }
}
set lyt [read_text $target_dir/KLayout/asap7.lyt]
foreach layer $dropped {
    if {[regexp "'$layer\[.:\' \]" $lyt] || [regexp ",$layer\[,<\]" $lyt]} {
        fail "asap7.lyt still maps or connects $layer"
    }
}
foreach number [dict keys $gds_numbers] {
    if {[regexp "<source>$number/" [read_text $target_dir/KLayout/asap7.lyp]]} {
        fail "asap7.lyp still shows GDS layer $number"
    }
}
puts "platform7: $target_dir has no layer above $top_layer"
