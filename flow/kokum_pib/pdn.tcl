add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CHANNEL GRID AND MESH
# Rails and M5 and M6 straps as in the slice, under an M8 and M9 mesh. The
# channels' M6 straps take the phase of the slices' M6 pins, and the M8
# straps lie in the gap of that phase (offsets are strap centres), so the via
# stacks from M6 up to M9 never cross an M8 strap of the other net. Via
# arrays above M6 get a cut pitch, since the default arrays break the spacing
# rules there.
set phase [expr {fmod($channel_height, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {0.513 + $phase}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset [expr {2.2 + $phase}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 1.5
# Stacks that cross a 1.4 um mesh strap keep two cuts across it. A full
# array leaves M6 and M7 pads wider than the 640 nm that the deck allows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M6 straps of a wide gap find no M9 strap to join, so the gap's rows
# would be fed along 148 um of M5 from the two channels alone. The M5 straps
# take every M8 strap that crosses them instead, one mesh pitch apart; in the
# south channel these vias also join the M5 straps to the M8 strap there.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 2

# SLICES
# The slices' M6 supply pins meet the M9 straps in via stacks through M7 and M8.
define_pdn_grid -name slices -macro -cells pib_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114 -max_columns 2

pdngen
