# Layout picture

set level $::env(FLOW_LEVEL)
source flow/lib/settings.tcl
source flow/lib/design.tcl
source flow/$level/setup.tcl

read_physical $macro_lefs
read_def $::env(FLOW_DEF)

# Draw cells, macros, pins and the upper straps, without the rails
proc draw_picture {file} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    foreach layer {M1 M2 M3 M4} { gui::set_display_controls "Layers/$layer" visible false }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    # Cells smaller than about a pixel are not drawn, so the scale stops at 0.18 um a pixel
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {min($height / 1000, 0.18)}] $file
}
set picture [file normalize $::env(FLOW_PICTURE)]
gui::show "draw_picture $picture" false
puts "picture: $picture"
