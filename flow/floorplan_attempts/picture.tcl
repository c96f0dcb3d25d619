foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# about 800 pixels along the die's height, cells and macros only
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  save_image -resolution [expr { $height / 800.0 }] $::env(PICTURE_FILE)
  gui::hide
" false
