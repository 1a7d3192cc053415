# run by scripts/layout_picture.sh, inside the GUI's event loop
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES)} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}
gui::fit
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
