# Clock trunk, H-tree to the tiles and the strip's tap
source $::env(TOP_FLOORPLAN_TCL)
global floorplan
global top_sram_clock_pins

set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(TOP_CLOCK_PORT)]
set clock_net [$clock_port getNet]

proc clock_buffer { name cell location input } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign $location x y
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $net
}

# The tile pins' lead from the floorplan goes, since the tree times them now
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "irc_tile" } {
    unset_clock_latency [get_pins [$inst getName]/$::env(TOP_CLOCK_PORT)]
  }
}

# Sinks on the clock net
set tile_pins {}
set top_sram_clock_pins {}
set strip_pins {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if { [$master getName] eq "irc_tile" } {
    regexp {u_tile_s(\d+)_l(\d+)} [[$iterm getInst] getName] -> stack level
    dict set tile_pins $stack,$level $iterm
  } elseif { [$master getType] eq "BLOCK" } {
    lappend top_sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  } else {
    lappend strip_pins $iterm
  }
}
if { [dict size $tile_pins] != 16 } {
  utl::error FLW 10 "found [dict size $tile_pins] tile clock pins, not 16"
}

# Trunk from the pin up the channel between stacks 1 and 2
set trunk_cell $::env(TOP_TRUNK_CELL)
set trunk_foot [clock_buffer clock_trunk_0 $trunk_cell $floorplan(clock,trunk,0) $clock_net]
set trunk_strip [clock_buffer clock_trunk_1 $trunk_cell $floorplan(clock,trunk,1) $trunk_foot]
set net [clock_buffer clock_trunk_2 $trunk_cell $floorplan(clock,trunk,2) $trunk_strip]
set root [clock_buffer clock_root $trunk_cell $floorplan(clock,root) $net]

# H-tree: root to the two halves, each half to two quads, each quad to the
# leaf buffers of the four tile pins around it
for { set side 0 } { $side < 2 } { incr side } {
  set half [clock_buffer clock_half_$side $trunk_cell $floorplan(clock,half,$side) $root]
  for { set row 0 } { $row < 2 } { incr row } {
    set quad [clock_buffer clock_quad_${side}_$row $::env(TOP_QUAD_CELL) \
      $floorplan(clock,quad,$side,$row) $half]
    foreach stack [list [expr { 2 * $side }] [expr { 2 * $side + 1 }]] {
      foreach level [list [expr { 2 * $row }] [expr { 2 * $row + 1 }]] {
        set leaf [clock_buffer clock_leaf_${stack}_$level $::env(TOP_LEAF_CELL) \
          $floorplan(clock,leaf,$stack,$level) $quad]
        set iterm [dict get $tile_pins $stack,$level]
        $iterm disconnect
        $iterm connect $leaf
      }
    }
  }
}

# Strip tap: a delay line off the trunk where it leaves the strip, so
# that the strip's registers reach the tiles' mean arrival once the tree
# below it is built. Paths between the strip and the tiles share the trunk
# up to that point, so its derate is taken back on them.
set net $trunk_strip
for { set stage 0 } { $stage < $::env(TOP_STRIP_DELAY_STAGES) } { incr stage } {
  set net [clock_buffer clock_strip_delay_$stage $::env(TOP_DELAY_CELL) $floorplan(clock,strip) $net]
}
set strip_tap [clock_buffer clock_strip_tap $trunk_cell $floorplan(clock,strip) $net]
foreach iterm $strip_pins {
  $iterm disconnect
  $iterm connect $strip_tap
}

# SRAM clock pins wait off the tree until it is built. On a tree of their
# own they would be clocked well before the registers beside them.
foreach pin $top_sram_clock_pins {
  lassign $pin inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}

# Fixed buffers keep their places and sizes through the later steps
set hand_built {}
foreach inst [$block getInsts] {
  if { [string match clock_* [$inst getName]] } {
    lappend hand_built [$inst getName]
  }
}
global_connect
detailed_placement
foreach name $hand_built {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $hand_built]
set_dont_touch [get_nets clock_*_net -filter "name != [$strip_tap getName]"]

# The tree builder works on the strip's tap and on every net behind a clock
# gate or the register clock's port, and leaves the trunk and H-tree alone.
set tree_nets [list [$strip_tap getName]]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set register_port [$block findBTerm $::env(TOP_REGISTER_CLOCK_PORT)]
lappend tree_nets [[$register_port getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_size 20 -repair_clock_nets]
source $::env(TOP_TREE_TOOL_TCL)
puts "Clock tree: [llength $hand_built] placed buffers, [llength $tree_nets] nets for the tree builder"
