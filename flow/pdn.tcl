# Power grid: M1 and M2 rails, M5 and M6 straps over cells and macros, M7 joining M6 to the
# M8 and M9 mesh, with the pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# VDD and VSS straps alternate half a pitch apart on every layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 reaches the mesh through M7. A via stack from M5 straight to M8 leaves 1.5 um tall M6
# pads, which break the deck's maximum M6 width (M6.W.2) and block the M6 tracks under every
# M8 strap. The via arrays above M6 get a wider cut pitch than pdngen picks, to keep their
# cuts apart by the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the M5 straps cross their M4 supply rails
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid macros -layers {M4 M5}
