# Pictures of a stage for the run records: the layout, and the estimated
# routing congestion (RUDY) of its placement

read_db $::env(REPORT_DB)

# The GUI runs offscreen for the pictures and closes after them.
set pictures {
  set prefix $::env(REPORT_IMAGE)
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1000 ${prefix}_layout.png
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width 1000 ${prefix}_congestion.png
}
gui::show $pictures false
