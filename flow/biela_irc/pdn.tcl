# Power grid: M1 and M2 rails, M5 to M7 straps in the strip, an M8 and M9
# mesh over the whole die, tiles joined on their M6 pins
source $::env(TOP_FLOORPLAN_TCL)
global floorplan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 straps continue those of the tiles, so that the buses cross the
# channels between levels on free tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $floorplan(m5_straps) width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.24 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 4.0

# M8 at half pitch over the strip
# The SRAMs stand in pairs at the strip's ends, and each pair draws about 20 mA beside a single
# column of supply bumps. Over the strip the M8 straps are therefore doubled, which stops short of
# the tiles, where a 10 um M8 pitch took M7 tracks beside the new straps.
lassign $floorplan(core) core_x1 core_y1
set strip_top [lindex $floorplan(strip) 3]
set strip_m8_sets [expr { int(($strip_top - $core_y1 - 14.0 - 4.2) / 20.0) + 1 }]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 14.0 \
  -number_of_straps $strip_m8_sets

# The default vias between M6 and M7, and between M8 and M9, break the cut
# spacing rules, so we set the cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps across each tile join its M6 pins to the mesh
define_pdn_grid -name tiles -macro -cells irc_tile -voltage_domains CORE -halo 0
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.32 -pitch 10.24 -offset 2.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs
# Each SRAM draws about 10 mA on its 8.36 x 33.6 um. Its M4 pins meet wide
# M5 straps, and M7 straps over the SRAM carry the current from the strip's
# M6 straps straight up to the M8 straps that cross it.
# The grid takes no halo, so that the core's M5 straps beside an SRAM stay.
# With the placement halo here, pdngen dropped the VDD strap 0.02 um outside
# it, and the SRAM's own clock buffer at the row end hung on 7 um of rail.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.168 -pitch 1.536 -offset 0.96
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.32 -pitch 2.88 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
