# Input buffers beside their pins
# The placer puts a port's input buffer near the flops it feeds, up to 60 um inside the tile. The
# abstract then lumps that wire into the pin's capacitance, where the top sees it behind the
# wire's resistance, and the two views of a bus differ by up to 10 ps. Each buffer of an edge
# input is moved into the rows beside its pin, alternating between the first two rows so that
# neighbours at the pin pitch fit, legalized, and kept FIRM through the later stages.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved {}
foreach pattern $::env(EDGE_INPUT_BUFFERED) {
  set ports [lsort -dictionary [get_ports -quiet $pattern]]
  if {![llength $ports]} { error "placed: no input port matches $pattern" }
  set index 0
  foreach port $ports {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { error "placed: $name drives [llength $loads] cell pins, not one input buffer" }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "placed: $name drives [$buffer getName], which is no buffer"
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2}]
    set step [expr {$index % 2}]
    if {[$pin yMax] <= [$core yMin]} {
      set y [expr {[$core yMin] + $step * $row_height}]
    } elseif {[$pin yMin] >= [$core yMax]} {
      set y [expr {[$core yMax] - (1 + $step) * $row_height}]
    } else {
      error "placed: $name is not on the north or south edge"
    }
    $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$buffer getMaster] getWidth]))}] $y
    lappend moved $buffer
    incr index
  }
}

# The spare cells are legalized with the rest and fixed again
source $::env(PROJECT_DIR)/flow/spares.tcl
spare_release
detailed_placement
spare_fix
foreach buffer $moved {
  $buffer setPlacementStatus FIRM
}
puts "placed: [llength $moved] input buffers beside their pins"

# Placed timing at the slow corner, and the placed design as DEF and Verilog
set timing $::env(REPORTS_DIR)/3_3_place_gp_timing.txt
puts "placed: worst setup slack, total negative slack (ps)"
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance} -digits 1 >> $timing

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
source_env_var_if_exists PLACED_TOOL_TCL
