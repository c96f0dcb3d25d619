# The scan_en tree is free again once the timing-driven placement is past,
# so that hold repair in shift mode can pad its branches.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if { [string match scan_en_buffer_* [$inst getName]] } {
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
        [$term getNet] setDoNotTouch 0
      }
    }
    incr released
  }
}
puts "scan_en: $released buffers released"
