# ------------------------------------------------------------------
# image_view.tcl  display settings and picture, run inside the viewer
# ------------------------------------------------------------------

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {$::image_view eq "placed"} {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
} elseif {$::image_view ne "routed"} {
  error "image_view.tcl: VIEW must be placed or routed, not $::image_view"
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1300.0}] $::image_output
