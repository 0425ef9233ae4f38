# Floorplan picture of the routed block, about 1000 pixels wide: the SRAM
# row, the cells coloured by unit and the M8 and M9 supply straps, with no
# signal wires
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_floorplan {png} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/M8" visible true
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit

    # one colour for each unit
    set group 0
    foreach units {
        u_fit_engine u_stub_store u_dup_window u_const_store u_track_queue
        {u_cfg_regs u_ahb_slave u_crossing} u_stub_fetch {u_track_quality u_track_output}
    } {
        foreach unit $units {
            select -type Inst -name "$unit/*" -highlight $group
        }
        incr group
    }
    gui::clear_selections

    set block [ord::get_db_block]
    set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
    save_image -resolution [expr {$width / 1000.0}] $png
}

gui::show "draw_floorplan $::env(PICTURE_PNG)" false
