# Power grid of sc_top
# The band's cells are fed from M1 and M2 rails through M5 and M6 straps. M7
# straps run over the whole die, down to the clusters' M6 supply pins and the
# band's M6 straps, and M8 and M9 carry the supply across the die to the
# top's pins on M9.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps lie between the west pins, which stand 1.152 um apart from
# 96.192 um up: a pair every fifth gap
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 4.344
# M7 at a quarter of the pitch of M8 and M9: the clusters draw 50 mW each
# through the M6 pins under these straps, and the M6 between two straps took
# most of the drop
# A pair starts 1 um from the west edge, unless the east edge would cut the
# last pair within half a micrometre of its end: in outline B of release 2.0
# a VDD strap cut there broke the spacing rule beside the ring pins on M6.
set m7_offset 1.0
if {fmod($::env(OUTLINE_WIDTH) - $m7_offset, 5.4) < 0.544 + 0.32 + 0.544 + 0.5} {
  set m7_offset 2.0
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 arrays at the default pitch stand too close for the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# V8 arrays at the default pitch break the GDS check of the wires
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Clusters
# Their supply pins are the M6 straps across each cluster, which the M7
# straps cross. The band's M6 straps stop 1 um short of the clusters' west
# edge, where their signal pins stand.
define_pdn_grid -name cluster -voltage_domains CORE -macro -cells sc_cluster -halo {1.0 0 0 0}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078

# Band SRAMs
# Their supply pins are horizontal M4 bars, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_64x256} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
