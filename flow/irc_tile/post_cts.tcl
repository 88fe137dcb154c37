# Root delay line, constraints with the tree, and repair
source $::env(STAGE_REPORT_TCL)
set block [ord::get_db_block]

# Latest rising arrival at each register clock pin, at the slow corner
proc latency_window { } {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# One delay stage between the clock port and the tree
proc insert_stage { index } {
  set block [ord::get_db_block]
  set port [$block findBTerm $::env(TILE_CLOCK_PORT)]
  set input [$port getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TILE_CLOCK_DELAY_CELL)] clock_delay_$index]
  set output [odb::dbNet_create $block clock_delay_${index}_net]
  $output setSigType CLOCK
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$stage findITerm A] connect $input
  [$stage findITerm Y] connect $output
  lassign [$port getFirstPinLocation] found x y
  $stage setLocation $x [expr {$y - [[$stage getMaster] getHeight] / 2}]
  $stage setPlacementStatus PLACED
}

# The tree alone lands short of the specification's 200 to 260 ps at SS, so we add stages at the
# root until the middle of the window is nearest TILE_CLOCK_LATENCY. The first stage tells what
# one is worth.
set target $::env(TILE_CLOCK_LATENCY)
lassign [latency_window] earliest latest
puts "Clock tree: registers reached from [format %.1f $earliest] to [format %.1f $latest] ps"
set middle [expr {($earliest + $latest) / 2}]
if {$middle < $target - 10} {
  insert_stage 0
  detailed_placement
  lassign [latency_window] earliest latest
  set step [expr {($earliest + $latest) / 2 - $middle}]
  set count [expr {max(1, round(($target - $middle) / $step))}]
  for {set index 1} {$index < $count} {incr index} {
    insert_stage $index
  }
  detailed_placement
  lassign [latency_window] earliest latest
  puts "Clock tree: $count root stages of [format %.1f $step] ps, registers reached from [format %.1f $earliest] to [format %.1f $latest] ps"
  set_dont_touch [get_cells clock_delay_*]
  set_dont_touch [get_nets clock_delay_*_net]
}

# Port budgets follow the tree
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_1_cts_before_repair

# Repair at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_stage 4_1_cts
