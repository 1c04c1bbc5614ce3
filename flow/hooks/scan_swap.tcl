# Scan flip-flops

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Replace each flip-flop by its scan twin
# The twin has two more pins, so the master can't be swapped in place. A new instance takes the
# old one's connections and name, and its scan input stays open until the chains are stitched.
set swapped {}
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
            lappend left "[$inst getName] ([$master getName])"
        }
        continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [find_master $twin] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SE] connect $enable_net
    dict incr swapped "[$master getName] -> $twin"
}
dict for {kinds count} $swapped {
    puts "scan_swap: $count $kinds"
}
if {[llength $left] > 0} {
    error "scan_swap: [llength $left] flip-flops have no scan twin, such as [lrange $left 0 4]"
}
