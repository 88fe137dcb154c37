# Rows and taps
source $::env(TOP_FLOORPLAN_TCL)
global floorplan

# Gap between strip and array
# The wires between the strip and the tiles' south pins jog east and west in
# this gap. Rows there brought their rails and a via stack from M2 to M5 at
# every rail under each M5 strap, which took the M4 tracks that those wires
# need, so the gap is left without rows, like the channels between stacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [lindex $floorplan(strip) 3]
set array_bottom [lindex $floorplan(array) 1]
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / double($dbu)}]
  if {$y >= $strip_top - 0.001 && $y < $array_bottom} {
    odb::dbRow_destroy $row
  }
}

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
