# Layout picture of a placed or routed database

read_db $::env(PICTURE_ODB)

# Size the picture to PICTURE_PIXELS across the die, 1,000 by default
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1000}]
set resolution [expr {$height / double($pixels)}]

# Draw cells, macros, pads and signal wires, without the supply grid
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  save_image -resolution $resolution $::env(PICTURE_FILE)
" false
