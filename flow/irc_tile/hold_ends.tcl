# Delay cells at the ends that repair leaves short of hold
# The return bus enters at rt_in and leaves at rt_out in the same cycle, and rt_in also feeds the
# capture registers. With the 5% derates on the reference pin's clock, the feedthrough must take
# about 47 ps at FF and at most about 125 ps at SS. Repair buffers the shared input net, which
# costs the feedthrough's setup, and gives up. We put one delay cell in front of each such end
# alone, where its own setup slack pays for it. An SLVT cell gives the most hold at FF for the
# setup it takes at SS. The margin covers the few ps that extracted wires take off hold.
set delay_cell $::env(HOLD_DELAY_CELL)
set hold_margin $::env(HOLD_END_MARGIN)
set setup_room $::env(HOLD_SETUP_ROOM)
set block [ord::get_db_block]

for {set round 0} {$round < 3} {incr round} {
  set ends {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_full_name $end] ni [lmap item $ends {get_full_name $item}]} { lappend ends $end }
    }
  }
  if {![llength $ends]} break

  global_route -start_incremental
  set inserted 0
  foreach end $ends {
    set name [get_full_name $end]
    set setup [get_property $end slack_max]
    if {$setup < $setup_room} {
      puts "Hold end $name: setup slack [format %.1f $setup] ps leaves no room"
      continue
    }
    if {[get_property $end is_port]} {
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [get_ports $name]] -buffer_name hold_end -net_name hold_end_net
    } else {
      insert_buffer -buffer_cell $delay_cell -load_pins $end -buffer_name hold_end -net_name hold_end_net
    }
    incr inserted
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "Hold ends: round $round, [llength $ends] ends under $hold_margin ps, $inserted delay cells"
  if {!$inserted} break
}
