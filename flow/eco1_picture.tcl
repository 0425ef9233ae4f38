# Routed ECO 1 layout, about 1600 pixels wide, for the picture of its new
# cells
# Environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_eco {png} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    gui::fit
    select -type Inst -name eco1_* -highlight 1
    gui::clear_selections
    set block [ord::get_db_block]
    set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
    save_image -resolution [expr {$width / 1600.0}] $png
}

gui::show "draw_eco $::env(PICTURE_PNG)" false
