# Routed layout picture from a DEF, about 1600 pixels wide, with the clock
# trunk, branches and taps picked out and the supply mesh left out
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_layout {png} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit

    select -type Net -name clock_trunk_* -highlight 0
    select -type Net -name clock_branch_* -highlight 0
    select -type Net -name clock_tap_* -highlight 1
    gui::clear_selections

    set block [ord::get_db_block]
    set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
    save_image -resolution [expr {$width / 1600.0}] $png
}

gui::show "draw_layout $::env(PICTURE_PNG)" false
