# Slack at every tile pin, flat or on the tile's Liberty view, one mode and corner a session
set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# The tile's view
# The comparison needs the view of the same route as the netlist, in either session.
set tile_lib $::env(FLAT_TILE_VIEWS)/irc_tile_$corner.lib
if {![file exists $tile_lib]} { error "flat_timing: no tile Liberty view ($tile_lib)" }
set tile_netlist $::env(FLAT_TILE_NETLIST)
if {[file exists $tile_netlist] && [file mtime $tile_lib] < [file mtime $tile_netlist]} {
  error "flat_timing: the tile's Liberty view is older than its routed netlist"
}

source [file join [file dirname [info script]] flat_design.tcl]

# Loads that a path through a tile pin reaches on the far side of the pin
proc far_loads {pin} {
  set instance [get_full_name [$pin instance]]
  set port [get_property $pin name]
  if {[get_property $pin direction] eq "input"} {
    set inner [get_nets -quiet $instance/$port]
    if {![llength $inner]} { error "flat_timing: no net $instance/$port inside the tile" }
    return [get_pins -quiet -of_objects $inner -filter "direction == input"]
  }
  set loads {}
  set net [get_nets -of_objects $pin]
  foreach other [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $other is_hierarchical]} {
      set loads [concat $loads [far_loads $other]]
    } else {
      lappend loads $other
    }
  }
  return [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

proc worst {objects property} {
  set worst INF
  foreach object $objects {
    set slack [get_property $object $property]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return [expr {$worst eq "INF" ? "none" : [format %.2f $worst]}]
}

# Report
set report [open $::env(FLAT_REPORT).new w]
puts $report "view $view"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "top $::env(FLAT_TOP_BASIS) $::env(FLAT_TOP_NETLIST)"
puts $report "tile routed $tile_netlist"
puts $report "worst_setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $report "worst_hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set count 0
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[llength [get_property $pin clocks]] && [get_property $pin direction] eq "input"} continue
    set objects [expr {$view eq "flat" ? [far_loads $pin] : $pin}]
    set figures [lmap property $properties { worst $objects $property }]
    puts $report "pin [get_full_name $tile] [get_property $pin name] [get_property $pin direction] $figures"
    incr count
  }
}
puts $report "end $count"
close $report
file rename -force $::env(FLAT_REPORT).new $::env(FLAT_REPORT)
puts "flat_timing: $view in $mode at $corner, $count tile pins, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]], worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
