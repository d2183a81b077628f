# Pictures of a stage for the run records: the layout, and routing
# congestion when the stage has global route guides

read_db $::env(REPORT_DB)
if {[file exists $::env(REPORT_GUIDES)]} {
  read_guides $::env(REPORT_GUIDES)
}

# The GUI runs offscreen for the pictures and closes after them.
set pictures {
  set prefix $::env(REPORT_IMAGE)
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1000 ${prefix}_layout.png
  if {[file exists $::env(REPORT_GUIDES)]} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 1000 ${prefix}_congestion.png
  }
}
gui::show $pictures false
