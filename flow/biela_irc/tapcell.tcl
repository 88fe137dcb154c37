# Rows and taps
source $::env(TOP_FLOORPLAN_TCL)
global floorplan

# Row pieces narrower than 14 um can't hold a tap within reach of both ends,
# so we drop them. That clears the channels between stacks and the margins
# beside the array, which carry only wires.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $floorplan(macro_halo) \
  -halo_width_y $floorplan(macro_halo) \
  -row_min_width 14
