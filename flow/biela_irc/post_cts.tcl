# SRAM clocks, clock balance and repair after the tree
source $::env(TOP_FLOORPLAN_TCL)
global floorplan
global top_sram_clock_pins

set block [ord::get_db_block]
set clock $::env(TOP_CLOCK_PORT)

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Leaves of the strip's own tree: nets reached from the tap through buffers
# and an even number of inverters, never through a clock gate
set leaves {}
set queue [list [list [[[$block findInst clock_strip_tap] findITerm Y] getNet] 0]]
while { [llength $queue] } {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  set deeper 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set flip [string match *INV* $master]
      lappend queue [list [[$inst findITerm Y] getNet] [expr { $inverted ^ $flip }]]
      set deeper 1
    }
  }
  if { !$deeper && !$inverted } {
    lappend leaves $net
  }
}

# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from
# the net that feeds the nearest leaf. Its two clock pins load a leaf with
# 50 fF, which on a shared leaf would slow the edge at every register there.
set bank 0
foreach inst_name [lsort -unique [lmap pin $top_sram_clock_pins { lindex $pin 0 }]] {
  set sram [$block findInst $inst_name]
  set pins [lmap pin $top_sram_clock_pins {
    expr { [lindex $pin 0] eq $inst_name ? [$sram findITerm [lindex $pin 1]] : [continue] }
  }]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  foreach net $leaves {
    lassign [[driver_of $net] getAvgXY] found driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[driver_of $best] getInst] findITerm A] getNet]
  set name clock_sram_$bank
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_CELL)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  puts "SRAM clock $inst_name on $name, fed from [$parent getName]"
  incr bank
}

# The trunk and H-tree run long, so their nets get double width and
# spacing, which halves their resistance. The tree builder drops rules on
# the nets it doesn't build, so they are given here.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if { [string match clock_*_net [$net getName]] && [$net getName] ne "clock_strip_tap_net" } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival of the clock's rising edge at a pin, at the slow corner
proc rise_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late
  return $late
}

proc tile_arrivals { } {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "irc_tile" } {
      lappend arrivals [rise_arrival [$inst getName]/$::floorplan(tile_clock_pin)]
    }
  }
  return $arrivals
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# A delay stage in front of one load, where its driver stands
proc insert_stage { name cell load } {
  set block [ord::get_db_block]
  set input [$load getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$stage findITerm A] connect $input
  $load disconnect
  $load connect $output
  [$stage findITerm Y] connect $output
  $stage setLocation {*}[[[driver_of $input] getInst] getLocation]
  $stage setPlacementStatus PLACED
}

proc remove_stage { name } {
  set block [ord::get_db_block]
  set stage [$block findInst $name]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

proc stages { prefix } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ${prefix}* [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Set the delay line in front of one load so that a figure comes nearest to
# its target. One stage is put in first to learn what a stage is worth.
proc balance { prefix cell load_inst measure target } {
  set load [[[ord::get_db_block] findInst $load_inst] findITerm A]
  set before [eval $measure]
  insert_stage $prefix[llength [stages $prefix]] $cell $load
  estimate_parasitics -placement
  set after [eval $measure]
  set step [expr { $after - $before }]
  set count [expr { round(($target - $after) / $step) }]
  puts "$prefix: [format %.1f $after] ps with [llength [stages $prefix]] stages of [format %.1f $step] ps, target $target"
  for { set index 0 } { $index < abs($count) } { incr index } {
    if { $count > 0 } {
      insert_stage $prefix[llength [stages $prefix]] $cell $load
    } elseif { [llength [stages $prefix]] } {
      remove_stage [lindex [stages $prefix] end]
    }
  }
  estimate_parasitics -placement
}

# Tile pins first, by stages at the trunk's foot, then the strip's registers
# by the delay line in front of their tap
unset_dont_touch [get_cells clock_*]
unset_dont_touch [get_nets clock_*_net -filter "name != clock_strip_tap_net"]
balance clock_trunk_delay_ $::env(TOP_TRUNK_DELAY_CELL) clock_trunk_1 { mean [tile_arrivals] } $::env(TOP_TILE_ARRIVAL)
balance clock_strip_delay_ $::env(TOP_DELAY_CELL) clock_strip_tap [list mean_clock_arrival $clock slow] $::env(TOP_STRIP_ARRIVAL)
set_dont_touch [get_cells clock_*]
set_dont_touch [get_nets clock_*_net -filter "name != clock_strip_tap_net"]
global_connect
detailed_placement
estimate_parasitics -placement

set arrivals [tile_arrivals]
puts "Tile clock pins: [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"
puts "Strip registers: mean arrival [format %.1f [mean_clock_arrival $clock slow]] ps"

# Repair with the tree in place, setup to its margin first and then hold
repair_timing_helper -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing_helper -hold
detailed_placement

source $::env(FLOW_DIR)/report.tcl
report_stage 4_1_cts
