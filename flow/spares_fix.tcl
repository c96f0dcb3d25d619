# Spare cells fixed where detailed placement put them
#
# Sourced after detailed placement. FIRM is the database's fixed status
# (FIXED in the DEF). From here on no step moves a spare,
# so that a later metal-only change finds each where the base layers
# hold it.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "$::env(SPARE_PREFIX)*" [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
if { $fixed == 0 } {
  error "spares: none to fix"
}
puts "spares: $fixed cells fixed"
