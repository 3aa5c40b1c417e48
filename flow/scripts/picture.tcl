gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
# cells are too small to draw at this scale, so their density is shown instead, and a routed
# level shows the cells' density under its clock nets
set picture_name [expr {[info exists ::picture_name] ? $::picture_name : "placement"}]
gui::set_display_controls "Heat Maps/Placement Density" visible true
if {$picture_name ne "placement"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
}
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / 1000.0}] \
  $::env(LEVEL_DIR)/reports/$picture_name.png
