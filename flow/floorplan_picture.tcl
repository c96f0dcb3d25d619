# Writes doc/layout.png (the whole die) and doc/layout_root.png (the PLL
# keep-out with the clock root) from the routed top's DEF, without wires.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc box_center { box } {
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# the keep-out is the one placement blockage
set blockages [$block getBlockages]
if { [llength $blockages] != 1 } {
  utl::error FLW 930 "expected one placement blockage for the PLL keep-out, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
lassign [box_center $keepout] keepout_x keepout_y
set keepout_bottom [ord::dbu_to_microns [$keepout yMin]]
set keepout_top [ord::dbu_to_microns [$keepout yMax]]

# gates, ports and macros
set gates {}
set gate_x $die_right
set gate_y 0.0
set port_labels {}
set stack_right 0.0
set north_macros {}
set south_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  lassign [box_center $box] x y
  if { [string match ICG* [$master getName]] } {
    lappend gates [$inst getName]
    set gate_x [expr { min($gate_x, [ord::dbu_to_microns [$box xMin]]) }]
    set gate_y [expr { $gate_y + $y / 6.0 }]
  } elseif { [$master getName] == "gbx_port" } {
    set stack_right [expr { max($stack_right, [ord::dbu_to_microns [$box xMax]]) }]
    lappend port_labels $x $y [$inst getName]
  } elseif { [$master isBlock] } {
    if { $y > $keepout_y } {
      lappend north_macros $y
    } else {
      lappend south_macros $y
    }
  }
}
if { [llength $gates] != 6 } {
  utl::error FLW 931 "expected the six regional clock gates, found [llength $gates]"
}
set north_y [expr { ([tcl::mathfunc::min {*}$north_macros] + [tcl::mathfunc::max {*}$north_macros]) / 2 }]
set south_y [expr { ([tcl::mathfunc::min {*}$south_macros] + [tcl::mathfunc::max {*}$south_macros]) / 2 }]
set clock_y [lindex [box_center [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] 1]

# The whole die is drawn about 800 pixels high with a strip east of it for
# the labels, and the root area from the port stack to the east edge.
set label_strip 70.0
set whole_area [list 0 0 [expr { $die_right + $label_strip }] $die_top]
set whole_resolution [expr { $die_top / 800.0 }]
set margin 8.0
set root_area [list [expr { $stack_right - 2.0 }] [expr { $keepout_bottom - $margin }] \
  $die_right [expr { $keepout_top + $margin }]]
set root_resolution [expr { ($keepout_top - $keepout_bottom + 2 * $margin) / 800.0 }]
set east [expr { $die_right + 2.0 }]

gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Blockages/*} visible true
  gui::set_display_controls {Misc/Instances/Blockages} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Misc/Highlight selected} visible true
  gui::set_display_controls {Misc/Labels} visible true
  foreach gate {$gates} {
    gui::highlight_inst \$gate 0
  }

  foreach {x y name} {$port_labels} {
    gui::add_label \$x \$y \$name center black 14
  }
  gui::add_label $gate_x $gate_y \u25c6 center yellow 12
  gui::add_label $east $north_y {north macros} {left center} white 12
  gui::add_label $east [expr { $keepout_y + 14.0 }] {PLL keep-out} {left center} white 12
  gui::add_label $east $clock_y core_clk {left center} white 12
  gui::add_label $east [expr { $keepout_y - 14.0 }] {\u25c6 clock gates} {left center} yellow 12
  gui::add_label $east $south_y {south macros} {left center} white 12
  save_image -area {$whole_area} -resolution $whole_resolution $::env(PICTURE_DIR)/layout.png
  gui::clear_labels

  gui::add_label [expr { $gate_x - 1.0 }] $gate_y {clock gates} {right center} yellow 12
  gui::add_label $keepout_x [expr { $keepout_y + 8.0 }] {PLL keep-out} center white 12
  gui::add_label [expr { $die_right - 1.0 }] [expr { $clock_y + 1.0 }] {core_clk} {bottom right} white 12
  save_image -area {$root_area} -resolution $root_resolution $::env(PICTURE_DIR)/layout_root.png
  gui::hide
" false
