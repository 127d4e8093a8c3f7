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

# Highlight groups 7 and 1 draw over the wiring, in blue for the macros
# (the partitions at the top) and in yellow for the framer bands' M6
# blockages
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 7
  }
}
gui::select Obstruction "" Layer M6 true 1
gui::clear_selections

# Legend above the die's north-west corner
set height     [ord::dbu_to_microns [[$block getBBox] getDY]]
set resolution [expr {$height / 1300.0}]
set die        [$block getDieArea]
set left       [ord::dbu_to_microns [$die xMin]]
set top        [ord::dbu_to_microns [$die yMax]]
gui::set_display_controls "Misc/Labels" visible true
gui::add_label $left $top "macro" "bottom left" "#8080ff" 20
gui::add_label [expr {$left + 130 * $resolution}] $top "M6 band" "bottom left" yellow 20

save_image -resolution $resolution $::image_output
