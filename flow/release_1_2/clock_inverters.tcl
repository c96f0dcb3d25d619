# clock inverters kept whole
#
# The stock tree step clones each clock inverter beside every sink that it
# drives, so that the tree is built above the inverters. The receive
# FIFOs' inverted branches then cost one inverter a register (240 in the
# lrx FIFO alone), each switching at the clock. Kept from the cloning, each
# inverter drives a tree of its own below it.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match INV* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if { [[$term getMTerm] getName] == "CLK" && ([$master isSequential] || [string match ICG* [$master getName]]) } {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
puts "clock inverters: $kept kept from cloning"
