# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# Show cells, macros, pins and blockages without the power grid
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Blockages/*" visible true
}
append view "\nsave_image -resolution [expr {$height / 900}] $::env(PICTURE)\n"
gui::show $view false
