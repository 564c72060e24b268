add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
# M6 and M7 carry a 0.544 um strap of each net every 2.176 um, 25% of the layer per net.
# The block's supply pins are made afterwards on the M7 strap ends at the edges.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 5.4 -offset 1.35 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 2.176 -offset 0.544 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 2.176 -offset 0.544 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut pitch between M6 and M7 breaks the V6 spacing rule of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# memories: their M4 supply pins meet the M5 straps
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}
