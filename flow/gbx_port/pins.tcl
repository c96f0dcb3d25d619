source [file join [file dirname [info script]] .. pin_edges.tcl]
source [file join [file dirname [info script]] .. scan_swap.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set bottom [micron [$die yMin]]
set top [micron [$die yMax]]
set corner 2.0

# host side, west edge, north to south
set west {}
foreach lane {0 1} {
  lappend west hrx_clk_$lane hrx_rst_n_$lane {*}[ports_like hrx_data_${lane}*]
}
lappend west htx_clk htx_rst_n
foreach bit [ports_like htx_data_0*] {
  lappend west $bit [string map {htx_data_0 htx_data_1} $bit]
}
place_edge_pins $west west M4 [expr { $top - $corner }] [expr { $bottom + $corner }]

# core clock, near the north end of the east edge
place_edge_pins core_clk east M4 [expr { $top - $corner }] [expr { $top - $corner - 0.5 }]

# Line pins use M6 and run straight over the top's macros to the east
# edge of the die, so the deskew pins can keep M4 to themselves.
set line [list lrx_clk lrx_rst_n ltx_clk ltx_rst_n]
foreach bit [ports_like lrx_data*] {
  lappend line $bit [string map {lrx_data ltx_data} $bit]
}
place_edge_pins $line east M6 [expr { $top - $corner }] [expr { $bottom + $corner }]

# deskew, register and test pins on M4
#
# Each lane's written and read bits alternate, so that both sit beside the
# top's deskew registers of that lane. The written words carry tag bits
# that do not come back, which stand alone. Lane 0 takes the north half, beside
# the top's macros of that lane.
set control [concat core_rst_n [ports_like reg_*] scan_clk test_mode scan_en \
  [ports_like scan_in*] [ports_like scan_out*] dsk_rd_valid dsk_rd_ready dsk_rd_error dsk_rd_flush]
set east $control
foreach lane {0 1} {
  lappend east dsk_wr_valid_$lane dsk_wr_locked_$lane
  foreach bit [ports_like dsk_wr_data_${lane}*] {
    lappend east $bit
    set read [string map {dsk_wr dsk_rd} $bit]
    if { [$block findBTerm $read] != "NULL" } {
      lappend east $read
    }
  }
}

# any port not named above goes at the south end of the east edge
set placed [concat $west core_clk $line $east]
foreach port [ports_like *] {
  if { [lsearch -exact $placed $port] < 0 } {
    utl::warn FLW 911 "port $port has no side of its own; placed on the east edge"
    lappend east $port
  }
}
place_edge_pins $east east M4 [expr { $top - $corner - 1.0 }] [expr { $bottom + $corner }]

scan_swap
