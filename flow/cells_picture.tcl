# Routed layout with its supply straps and signal wires hidden, so that the
# cells and SRAMs show, about 1600 pixels wide
# Environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG, PICTURE_CELLS (name pattern)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_cells {png pattern} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    gui::fit
    select -type Inst -name $pattern -highlight 1
    gui::clear_selections
    set block [ord::get_db_block]
    set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
    save_image -resolution [expr {$width / 1600.0}] $png
}

gui::show "draw_cells $::env(PICTURE_PNG) {$::env(PICTURE_CELLS)}" false
