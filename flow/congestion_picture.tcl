# Global-route congestion over the placement density, from a DEF and the
# router's congestion report, about 1200 pixels wide
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Each overflowing gcell edge of the report becomes a marker.
set block [ord::get_db_block]
set congestion [odb::dbMarkerCategory_fromTR [$block getChip] congestion $::env(PICTURE_REPORT)]
puts "congestion: [$congestion getMarkerCount] gcell edges over capacity"

proc draw_congestion {png category} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 4
    gui::set_heatmap Placement GridY 3.75
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::select_marker_category $category
    gui::fit

    set block [ord::get_db_block]
    set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
    save_image -resolution [expr {$width / 1200.0}] $png
}

gui::show "draw_congestion $::env(PICTURE_PNG) $congestion" false
