gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set picture_name [expr {[info exists ::picture_name] ? $::picture_name : "placement"}]
if {$picture_name eq "placement"} {
  # cells are too small to draw at this scale, so a placed level shows their density instead
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
} else {
  # a routed level shows its cell rows, power grid and clock nets, without signal wires
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Shape Types/*" visible true
}
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / 1000.0}] \
  $::env(LEVEL_DIR)/reports/$picture_name.png
