source flow/common.tcl

set database $build_dir/place.odb
if {[info exists ::env(PICTURE_DB)]} {
    set database $::env(PICTURE_DB)
}
set picture runs/place.png
if {[info exists ::env(PICTURE)]} {
    set picture $::env(PICTURE)
}
read_db $database

proc render {picture} {
    set die [[ord::get_db_block] getDieArea]
    set microns_per_pixel [expr {max([um [$die dx]], [um [$die dy]]) / 800.0}]
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(PICTURE_SPARES)]} {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Nets/*" visible false
        select -type Inst -name spare_* -highlight 0
    }
    save_image -area [list 0 0 [um [$die dx]] [um [$die dy]]] -resolution $microns_per_pixel $picture
}

gui::show "render $picture" false
