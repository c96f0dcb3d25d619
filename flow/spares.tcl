# Spare modules for metal-only changes (specification, Spare cells)
#
# Sourced after global placement. Each module is one cluster of cells,
# named SPARE_PREFIX<module>_<role>, placed side by side at its point and
# legalised with the rest by detailed placement; flow/spares_fix.tcl then
# fixes them. Every input is tied: the TIEHI cell holds the asynchronous
# register's reset and set inactive, the TIELO cell every other input,
# the spare registers' clock, scan input and scan enable included, so
# that no spare switches, sits on a clock tree or joins a scan chain.
# Outputs stay open. Hooks are sourced inside a procedure, so the lists
# that the procedures below read are global.
#
# Points: a regular grid of SPARE_GRID modules over the rows that the
# level's blocks and blockages leave free, and SPARE_NEAR more beside
# the registers of named units ("pattern count ..."), where fixes are
# most likely.
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# role, master and the tie that each input pin takes
set spare_roles {
  ff0   SDFHx1_ASAP7_75t_R      {CLK lo D lo SE lo SI lo}
  ff1   SDFHx1_ASAP7_75t_R      {CLK lo D lo SE lo SI lo}
  ffr   DFFASRHQNx1_ASAP7_75t_R {CLK lo D lo RESETN hi SETN hi}
  and2  AND2x2_ASAP7_75t_R      {A lo B lo}
  or2   OR2x2_ASAP7_75t_R       {A lo B lo}
  nand2 NAND2x1_ASAP7_75t_R     {A lo B lo}
  nor2  NOR2x1_ASAP7_75t_R      {A lo B lo}
  inv0  INVx1_ASAP7_75t_R       {A lo}
  inv1  INVx1_ASAP7_75t_R       {A lo}
  aoi21 AOI21x1_ASAP7_75t_R     {A1 lo A2 lo B lo}
  xor2  XOR2x1_ASAP7_75t_R      {A lo B lo}
  ao22  AO22x1_ASAP7_75t_R      {A1 lo A2 lo B1 lo B2 lo}
  buf   BUFx2_ASAP7_75t_R       {A lo}
  tiehi TIEHIx1_ASAP7_75t_R     {}
  tielo TIELOx1_ASAP7_75t_R     {}
}

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "spares: no master $name"
  }
  return $master
}

# free places: points on a lattice of SPARE_LATTICE um inside a row, with
# room for a whole module, clear of blocks, their halo and placement
# blockages
set lattice [expr { int($::env(SPARE_LATTICE) * $unit) }]
set halo [expr { int($::env(SPARE_HALO) * $unit) }]
set module_width 0
foreach {role master_name pins} $spare_roles {
  incr module_width [[spare_master $master_name] getWidth]
}
set ::keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_clear { x0 y0 x1 y1 } {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 0
    }
  }
  return 1
}
set ::candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set y1 [$box yMax]
  for { set x [expr { ([$box xMin] / $lattice + 1) * $lattice }] } \
      { $x + $module_width <= [$box xMax] } { incr x $lattice } {
    if { [spare_clear $x $y [expr { $x + $module_width }] $y1] } {
      lappend ::candidates [list $x $y]
    }
  }
}
if { [llength $::candidates] == 0 } {
  error "spares: no free place in the rows"
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# the nearest free candidate that no module holds yet
set ::taken [dict create]
proc spare_take { x y } {
  set best ""
  set best_distance 0
  foreach point $::candidates {
    if { [dict exists $::taken $point] } {
      continue
    }
    lassign $point px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "spares: no free place left near ($x, $y)"
  }
  dict set ::taken $best 1
  return $best
}

# the wanted points: the grid first, over the free rows' extent
lassign $::env(SPARE_GRID) columns rows
set points {}
set free_x0 $core_x1
set free_x1 $core_x0
set free_y0 $core_y1
set free_y1 $core_y0
foreach point $::candidates {
  lassign $point px py
  set free_x0 [expr { min($free_x0, $px) }]
  set free_x1 [expr { max($free_x1, $px + $module_width) }]
  set free_y0 [expr { min($free_y0, $py) }]
  set free_y1 [expr { max($free_y1, $py) }]
}
for { set r 0 } { $r < $rows } { incr r } {
  for { set c 0 } { $c < $columns } { incr c } {
    set x [expr { $free_x0 + ($c + 0.5) * ($free_x1 - $free_x0 - $module_width) / $columns }]
    set y [expr { $free_y0 + ($r + 0.5) * ($free_y1 - $free_y0) / $rows }]
    lappend points [list grid [expr { int($x) }] [expr { int($y) }]]
  }
}

# then beside each named unit: around the middle of its registers
foreach {pattern count} $::env(SPARE_NEAR) {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [string match $pattern [$inst getName]] } {
      lassign [$inst getLocation] ix iy
      set sx [expr { $sx + $ix }]
      set sy [expr { $sy + $iy }]
      incr n
    }
  }
  if { $n == 0 } {
    error "spares: no register matches $pattern"
  }
  set cx [expr { $sx / $n }]
  set cy [expr { $sy / $n }]
  set radius [expr { $::env(SPARE_NEAR_RADIUS) * $unit }]
  for { set k 0 } { $k < $count } { incr k } {
    set angle [expr { 2 * 3.14159265 * $k / $count }]
    set x [expr { $cx + ($count > 1 ? $radius * cos($angle) : 0) - $module_width / 2 }]
    set y [expr { $cy + ($count > 1 ? $radius * sin($angle) : 0) }]
    lappend points [list $pattern [expr { int($x) }] [expr { int($y) }]]
  }
}

# the modules
set module 0
set cells 0
foreach point $points {
  lassign $point origin x y
  lassign [spare_take $x $y] px py
  set name [format "%s%02d" $prefix $module]
  set lo [odb::dbNet_create $block ${name}_low]
  set hi [odb::dbNet_create $block ${name}_high]
  set cx $px
  foreach {role master_name pins} $spare_roles {
    set master [spare_master $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient R0
    $inst setLocation $cx $py
    $inst setPlacementStatus PLACED
    incr cx [$master getWidth]
    foreach {pin tie} $pins {
      set term [$inst findITerm $pin]
      if { $term == "NULL" } {
        error "spares: $master_name has no pin $pin"
      }
      $term connect [expr { $tie == "hi" ? $hi : $lo }]
    }
    if { $role == "tielo" } {
      [$inst findITerm L] connect $lo
    } elseif { $role == "tiehi" } {
      [$inst findITerm H] connect $hi
    }
    # registers stay free of dont_touch, which stops the tree builder
    if { ![$master isSequential] } {
      $inst setDoNotTouch 1
    }
    incr cells
  }
  $lo setDoNotTouch 1
  $hi setDoNotTouch 1
  puts [format "spare module %s: %s at (%.3f, %.3f)" $name $origin \
    [expr { double($px) / $unit }] [expr { double($py) / $unit }]]
  incr module
}
global_connect
puts "spares: $module modules, $cells cells, prefix $prefix"
