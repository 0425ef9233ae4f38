# Routed layout with its supply straps and signal wires hidden, so that the
# cells and SRAMs show, about 1600 pixels wide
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
    foreach net $::picture_nets {
        select -type Net -name $net -highlight 2
    }
    gui::clear_selections
    set block [ord::get_db_block]
    set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
    save_image -resolution [expr {$width / 1600.0}] $png
}

# nets of the named instances, supplies left out
set picture_nets {}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set block [ord::get_db_block]
    set channel [open $::env(PICTURE_NETS)]
    gets $channel
    while {[gets $channel line] >= 0} {
        set inst [$block findInst [lindex [split $line ,] 0]]
        if {$inst eq "NULL"} { error "cells_picture: no instance [lindex [split $line ,] 0]" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend picture_nets [$net getName] }
        }
    }
    close $channel
    set picture_nets [lsort -unique $picture_nets]
}

gui::show "draw_cells $::env(PICTURE_PNG) {$::env(PICTURE_CELLS)}" false
