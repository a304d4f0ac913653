# Picture of the placed top

read_db $::env(TOP_BUILD)/3_place.odb

set picture $::env(TOP_BUILD)/place.png
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -width 640 $picture
" false
