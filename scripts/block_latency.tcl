# Clock arrival at every register of the top and its tiles, flat, at one corner
set view flat
set corner $::env(FLAT_CORNER)
if {$::env(FLAT_TOP_BASIS) ne "routed"} {
  error "block_latency: the top is not routed, its netlist and parasitics are a $::env(FLAT_TOP_BASIS)"
}
source [file join [file dirname [info script]] flat_design.tcl]

# Count, earliest, latest, mean and skew of a list of {arrival pin}
proc spread {arrivals} {
  if {![llength $arrivals]} { return {0 - - - - - -} }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + [lindex $arrival 0]}] }
  set mean [expr {$sum / [llength $arrivals]}]
  return [list [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}

proc figures {name spread} {
  lassign $spread count earliest latest mean skew
  if {!$count} { return [format "%-22s %7d" $name 0] }
  return [format "%-22s %7d %8.1f %8.1f %8.1f %7.1f" $name $count $earliest $latest $mean $skew]
}

set clock [get_clocks $::env(LATENCY_CLOCK)]

# SRAM clock pins
# The SRAM's Liberty model does not mark it as a macro, so every cell of the top that is neither a
# standard cell nor a tile counts as one.
set macros [dict create]
set sram {}
foreach cell [get_cells * -filter "ref_name !~ *_ASAP7_75t_* && ref_name != $tile_cell"] {
  dict set macros [get_full_name $cell] 1
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock] || [lsearch -exact [get_property $pin clocks] $clock] < 0} continue
    lappend sram [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

# Registers by level
# A tile's registers are named through its instance. Arrivals are the latest rising ones, with
# the SDC's late derate, as the tile's own latency check counts them.
set tile_names [lsort [lmap tile $tiles { get_full_name $tile }]]
set groups [dict create top {}]
foreach name $tile_names { dict set groups $name {} }
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} continue
  set level [lindex [split $name /] 0]
  if {![dict exists $groups $level]} { set level top }
  dict lappend groups $level [list [get_property $pin arrival_max_rise] $name]
}
set block {}
dict for {level arrivals} $groups { set block [concat $block $arrivals] }
if {![llength $block]} { error "block_latency: no registers on $::env(LATENCY_CLOCK)" }

# Tile clock inputs
# The tile's clock port has no timing node flat, so we take the arrival at the loads of its net.
set tile_inputs [dict create]
foreach name $tile_names {
  set arrivals {}
  foreach load [get_pins -quiet -of_objects [get_nets $name/clk] -filter "direction == input"] {
    lappend arrivals [list [get_property $load arrival_max_rise] [get_full_name $load]]
  }
  dict set tile_inputs $name [lindex [spread $arrivals] 1]
}

# Registers of the other clocks
set others {}
foreach other [all_clocks] {
  if {[get_property $other name] eq [get_property $clock name]} continue
  set arrivals {}
  foreach pin [all_registers -clock $other -rise_clock $other -edge_triggered -clock_pins] {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  lappend others [get_property $other name] [spread $arrivals]
}

# Limits
# The specification's insertion limit is for SS. Its skew limits hold at every corner.
set block_spread [spread $block]
lassign $block_spread count earliest latest mean skew earliest_pin latest_pin
set failures {}
if {$corner eq "slow" && $latest > $::env(LATENCY_INSERTION_MAX)} {
  lappend failures [format "insertion %.1f ps over %s ps at %s" $latest $::env(LATENCY_INSERTION_MAX) $latest_pin]
}
if {$skew > $::env(LATENCY_BLOCK_SKEW_MAX)} {
  lappend failures [format "block skew %.1f ps over %s ps" $skew $::env(LATENCY_BLOCK_SKEW_MAX)]
}
foreach name $tile_names {
  set tile_skew [lindex [spread [dict get $groups $name]] 4]
  if {$tile_skew eq "-" || $tile_skew > $::env(LATENCY_TILE_SKEW_MAX)} {
    lappend failures [format "skew in %s %s ps over %s ps" $name $tile_skew $::env(LATENCY_TILE_SKEW_MAX)]
  }
}

# Report
set report [open $::env(LATENCY_REPORT).new w]
puts $report "corner $corner"
puts $report "clock $::env(LATENCY_CLOCK)"
puts $report "top $::env(FLAT_TOP_BASIS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)"
puts $report "tile routed $tile_netlist $tile_spef"
puts $report ""
puts $report [format "%-22s %7s %8s %8s %8s %7s %8s" group count earliest latest mean skew "tile pin"]
puts $report [figures block $block_spread]
dict for {level arrivals} $groups {
  set line [figures $level [spread $arrivals]]
  if {[dict exists $tile_inputs $level]} { append line [format " %8.1f" [dict get $tile_inputs $level]] }
  puts $report $line
}
puts $report [figures "SRAM clock pins" [spread $sram]]
foreach {name other} $others { puts $report [figures "registers on $name" $other] }
puts $report ""
puts $report "earliest $earliest_pin"
puts $report "latest $latest_pin"
puts $report "verdict [expr {[llength $failures] ? "FAIL" : "pass"}]"
foreach failure $failures { puts $report "failure $failure" }
close $report
file rename -force $::env(LATENCY_REPORT).new $::env(LATENCY_REPORT)

set verdict [expr {[llength $failures] ? "FAIL, [join $failures {, }]" : "pass"}]
foreach {name group} [list top [dict get $groups top] tiles [concat {*}[lmap name $tile_names { dict get $groups $name }]] "SRAM clock pins" $sram] {
  lassign [spread $group] group_count group_earliest group_latest group_mean group_skew
  puts [format "block_latency %s: %s, %d pins, %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $corner $name $group_count $group_earliest $group_latest $group_mean $group_skew]
}
set tile_skews [lmap name $tile_names { lindex [spread [dict get $groups $name]] 4 }]
puts "block_latency $corner: largest skew within a tile [format %.1f [tcl::mathfunc::max 0 {*}[lsearch -all -inline -not $tile_skews -]]] ps"
puts [format "block_latency %s: %d registers, %.1f to %.1f ps, mean %.1f, skew %.1f ps: %s" \
  $corner $count $earliest $latest $mean $skew $verdict]
if {[llength $failures]} { exit 1 }
