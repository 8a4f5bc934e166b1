# Picture of the routed layout for the README: signal routing without the supply nets
# openroad -no_init -exit flow/routed_picture.tcl, with LANNER_ODB and LANNER_PICTURE (.png).
# The file sources itself a second time inside the GUI, which draws off screen.

if {![info exists ::picture_in_gui]} {
    read_db $::env(LANNER_ODB)
    set ::picture_in_gui 1
    gui::show "source [file normalize [info script]]" false
    if {![file exists $::env(LANNER_PICTURE)]} {
        utl::error FLW 740 "Picture: $::env(LANNER_PICTURE) was not written."
    }
    exit
}

set block [ord::get_db_block]
set width_pixels 800
set resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDX]] / $width_pixels}]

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
save_image -resolution $resolution $::env(LANNER_PICTURE)
