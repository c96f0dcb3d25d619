# M6 straps that end at a port's east edge cover its M6 pins there, and
# the router left over 250 markers at them. An M6 obstruction along each
# port's east edge keeps the straps 1.5 um away while the grid is built.
set block [ord::get_db_block]
set m6 [[$block getTech] findLayer M6]
set reach [expr { round(1.5 * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "gbx_port" } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMax] [$box yMin] [expr { [$box xMax] + $reach }] [$box yMax]
  }
}
