# Delay cells at the ends that repair leaves short of hold
# The return bus enters at rt_in and leaves at rt_out in the same cycle, and rt_in also feeds the
# capture registers. With the 5% derates on the reference pin's clock, the feedthrough must take
# about 47 ps at FF and at most about 125 ps at SS. Repair buffers the shared input net, which
# costs the feedthrough's setup, and gives up. We put one delay cell on each such path alone,
# where its own setup slack pays for it. An SLVT cell gives the most hold at FF for the
# setup it takes at SS. The margin covers the few ps that extracted wires take off hold.
set delay_cell $::env(HOLD_DELAY_CELL)
set hold_margin $::env(HOLD_END_MARGIN)
set setup_room $::env(HOLD_SETUP_ROOM)
set block [ord::get_db_block]

for {set round 0} {$round < 3} {incr round} {
  set paths {}
  set names {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {$name ni $names} {
        lappend names $name
        lappend paths $path
      }
    }
  }
  if {![llength $paths]} break

  # The cell goes on the cell input of the path with the most setup slack through it, the latest
  # one on a tie. On the return bus that is the OR's input from rt_in, so the pass pays for the
  # cell and the return port register's path does not.
  global_route -start_incremental
  set inserted 0
  foreach path $paths name $names {
    set target ""
    set setup -1e9
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set slack [get_property $pin slack_max]
      if {$slack >= $setup} {
        set setup $slack
        set target $pin
      }
    }
    if {$target eq "" || $setup < $setup_room} {
      puts "Hold end $name: setup slack [format %.1f $setup] ps leaves no room"
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $target -buffer_name hold_end -net_name hold_end_net
    incr inserted
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "Hold ends: round $round, [llength $paths] ends under $hold_margin ps, $inserted delay cells"
  if {!$inserted} break
}
