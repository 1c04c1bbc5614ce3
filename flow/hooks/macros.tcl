# Macro places

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set halo [dbu $::env(MACRO_HALO)]

# Place each macro where the floorplan puts it, with its halo
foreach place [macro_places] {
    lassign $place name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macros: the design has no instance $name"
    }
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macros: %s at %.3f %.3f %s" $name [microns $x] [microns $y] $orient]
}
