foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells without wires, the spare modules highlighted
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr { max(0.05, $height / 3000.0) }]
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  select -type Inst -name spare_* -highlight 0
  save_image -resolution $resolution $::env(PICTURE_FILE)
  gui::hide
" false
