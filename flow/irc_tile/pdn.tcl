# Tile power grid: M1 and M2 rails, M5 straps, M6 straps as the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name tile -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid tile -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid tile -layer M2 -width $::env(RAIL_WIDTH) -followpins

# The M5 straps leave room between them for the north and south bus pins, which stand in the gaps.
add_pdn_stripe -grid tile -layer $::env(STRAP_LAYER) -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid tile -layer $::env(SUPPLY_LAYER) -width $::env(SUPPLY_WIDTH) -spacing $::env(SUPPLY_SPACING) \
    -pitch $::env(SUPPLY_PITCH) -offset $::env(SUPPLY_OFFSET)

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $::env(STRAP_LAYER)]
add_pdn_connect -grid tile -layers [list $::env(STRAP_LAYER) $::env(SUPPLY_LAYER)]
