# Slack at every tile pin, flat or on the tile's Liberty view, one mode and corner a session
set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set tile_cell irc_tile
if {$view ni {flat model}} { error "flat_timing: FLAT_VIEW is flat or model, not $view" }

# Inputs
# Flat timing needs the tile as routed: without its netlist and parasitics there is nothing to time.
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set tile_lib $::env(FLAT_TILE_VIEWS)/${tile_cell}_$corner.lib
foreach {what file} [list "routed tile netlist" $tile_netlist "routed tile parasitics" $tile_spef \
                         "tile Liberty view" $tile_lib "top netlist" $::env(FLAT_TOP_NETLIST) \
                         "top parasitics" $::env(FLAT_TOP_SPEF)] {
  if {![file exists $file]} { error "flat_timing: no $what ($file)" }
}
if {[file mtime $tile_lib] < [file mtime $tile_netlist]} {
  error "flat_timing: the tile's Liberty view is older than its routed netlist"
}

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
if {$view eq "model"} {
  read_liberty $tile_lib
}

# Netlists
read_verilog $::env(FLAT_TOP_NETLIST)
if {$view eq "flat"} {
  read_verilog $tile_netlist
}
link_design $::env(FLAT_TOP)
set tiles [get_cells * -filter "ref_name == $tile_cell"]
if {![llength $tiles]} { error "flat_timing: no instance of $tile_cell in $::env(FLAT_TOP)" }

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}

# Constraints
# The SDC sets port loads, which are timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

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
