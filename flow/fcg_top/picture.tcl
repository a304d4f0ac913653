# Picture of the top after placement or at the end

set stage $::env(TOP_STAGE)
read_db $::env(TOP_BUILD)/[dict get {place 3_place.odb final final.odb} $stage]

set picture $::env(TOP_BUILD)/$stage.png
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -width 640 $picture
" false
