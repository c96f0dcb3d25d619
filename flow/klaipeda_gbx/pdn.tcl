add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# column rails and straps, M7 straps over the whole die
#
# Each deskew macro draws about 12 mA, which reaches its M4 pins from M7
# through the M6 straps. With 0.288 um M6 and both layers at a 10.8 um
# pitch, each M6 to M7 crossing over a stack carried 4.8 mA and the macros
# saw 2.5% of drop. M7 at half the pitch doubles the crossings, and wider
# M6 and M5 straps add cuts to each via. Twice the M6 straps crowded the
# ports' east pins and the macros' pin edges, where the router left 1,307
# markers.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.416 -spacing 0.096 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts need 45 nm of space, which pdngen's default array breaks
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# The M7 straps over the ports meet those over the column only at the
# die's pins, which left the grid in two parts. A pair of M6 straps along
# each channel between the ports joins them.
set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set port_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "gbx_port" } {
    set box [$inst getBBox]
    lappend port_boxes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set port_boxes [lsort -real -index 0 $port_boxes]
for { set index 1 } { $index < [llength $port_boxes] } { incr index } {
  set channel [expr { ([lindex $port_boxes [expr { $index - 1 }] 1] + [lindex $port_boxes $index 0]) / 2 }]
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
    -offset [expr { $channel - $core_bottom - 0.336 }] -number_of_straps 1
}

# ports: the M7 straps land on their M6 pins
define_pdn_grid -name ports -voltage_domains CORE -macro -cells gbx_port
add_pdn_connect -grid ports -layers {M6 M7} -cut_pitch {0.34 0.08}

# deskew macros: M5 straps over their M4 pins
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid rams -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
