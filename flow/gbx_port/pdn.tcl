add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, then M5 and M6 straps, supply pins on M6
#
# The M6 straps are the pins that the top joins from its M7 straps. Their
# pitch of 5.4 um is 20 rows.
define_pdn_grid -name port -voltage_domains CORE -pins M6
add_pdn_stripe -grid port -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid port -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid port -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid port -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid port -layers {M1 M2}
add_pdn_connect -grid port -layers {M2 M5}
add_pdn_connect -grid port -layers {M5 M6}
