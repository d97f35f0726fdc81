read_db $::env(IN_DB)

# Routed view: wires and cells, without fill or the supply straps.
set view {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(RESOLUTION) $::env(OUT_PNG)
}
gui::show $view false
if {![file exists $::env(OUT_PNG)]} {
  utl::error FLW 56 "No picture written"
}
