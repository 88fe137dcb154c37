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

# Port reference
# The SDC counts port delays from the register that at_mean_arrival picks. Sign-off reads the top
# with the tile's views, where that register is the one nearest the mean of the top's own registers.
# Flat, the tiles' registers would join that mean and move every port path, so the flat session
# reads a copy of the SDC with the model session's pin written in.
set sdc_file $::env(FLAT_SDC)
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set reference_clocks {}
foreach {call clock} [regexp -all -inline -- {\[at_mean_arrival (\w+)\]} $sdc_text] {
  lappend reference_clocks $clock
}
set reference_clocks [lsort -unique $reference_clocks]
if {![llength $reference_clocks]} { error "flat_timing: $sdc_file never calls at_mean_arrival" }
set references {}
if {$view eq "flat"} {
  set model_report $::env(FLAT_REFERENCE)
  if {![file exists $model_report]} { error "flat_timing: no model report ($model_report) to take the port reference from" }
  set channel [open $model_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} { dict set references $clock $pin }
  }
  close $channel
  foreach clock $reference_clocks {
    if {![dict exists $references $clock]} { error "flat_timing: $model_report gives no reference pin for $clock" }
  }
  dict for {clock pin} $references {
    set call "\[at_mean_arrival $clock\]"
    set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    set replaced [string map [list $call $words] $sdc_text]
    if {$replaced eq $sdc_text} { error "flat_timing: $sdc_file has no '$call' to replace" }
    set sdc_text $replaced
  }
  if {[string first at_mean_arrival $sdc_text] >= 0} {
    error "flat_timing: a call of at_mean_arrival in $sdc_file is left after the substitution"
  }
  set sdc $::env(FLAT_REPORT).sdc
  set channel [open $sdc w]
  puts -nonewline $channel $sdc_text
  close $channel
}

source [file join [file dirname [info script]] flat_design.tcl]

# Shift mode holds scan_en at 1, and OpenSTA then passes no rising edge through a clock gate whose
# test enable is held, so the flat session would leave every tile register behind a gate untimed
# (a tile chain that starts on one leaves its scan_in pin untimed flat). Both sessions therefore time
# shift mode with scan_en free, which adds the functional paths to the shift paths on both sides.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The model session asks at_mean_arrival again. Nothing that the SDC sets after its own call moves a
# clock arrival, so the answer is the pin the SDC got. The flat session checks that its pins exist.
foreach clock $reference_clocks {
  if {$view eq "model"} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "flat_timing: at_mean_arrival gives no reference pin for $clock" }
    dict set references $clock [get_full_name [lindex $words $at+1]]
  } elseif {[llength [get_pins -quiet [dict get $references $clock]]] != 1} {
    error "flat_timing: no pin [dict get $references $clock] for the reference of $clock"
  }
}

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

# Tile clock inputs
# Flat, a tile pin is hierarchical and has no timing node, so the loads behind it are asked.
proc clock_input {pin} {
  if {[get_property $pin direction] ne "input"} { return 0 }
  set probes [expr {$::view eq "flat" ? [far_loads $pin] : [list $pin]}]
  foreach probe $probes {
    if {[sta::object_type $probe] eq "Pin" && [llength [get_property $probe clocks]]} { return 1 }
  }
  return 0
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
dict for {clock pin} $references {
  puts $report "reference $clock $pin"
}
set tile_pins {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {![clock_input $pin]} { lappend tile_pins $pin }
  }
}
set count [llength $tile_pins]

# Endpoints reached through each tile pin
# On the view, a tile input is itself the endpoint of every path into the tile. Flat, a path that
# ends inside a tile is filed under the tile input where it last entered, so that both sessions
# name the same endpoints.
set tile_names [lmap tile $tiles { get_full_name $tile }]
set entries {}
if {$view eq "flat"} {
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      if {[clock_input $pin]} continue
      foreach load [far_loads $pin] { dict set entries [get_full_name $load] [get_full_name $pin] }
    }
  }
}

# Groups of tile pins
# A path query takes about as long for many pins as for one, so the pins are asked for in groups.
# No two pins of a group share a pin of their fanout, so the worst path that a group's query
# returns for an endpoint is the worst through the one pin of the group that reaches it.
set tile_inputs {}
foreach pin $tile_pins {
  if {[get_property $pin direction] eq "input"} { dict set tile_inputs [get_full_name $pin] 1 }
}

# Names of the pins and ports that a path through one of the starts can reach
# The fanout search does not pass a pin with a timing check, such as a tile input on the view, so
# the arcs out of each such pin are followed here and the search goes on from their far ends.
proc cone {starts} {
  set names {}
  set done {}
  while {[llength $starts]} {
    set sources {}
    foreach start $starts {
      lappend names [get_full_name $start]
      dict set done [get_full_name $start] 1
      if {[sta::object_type $start] ne "Pin"} continue
      lappend sources $start
      foreach vertex [$start vertices] {
        if {$vertex eq "NULL"} continue
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} { lappend sources [[$edges next] to_pin] }
        $edges finish
      }
    }
    set starts {}
    if {![llength $sources]} break
    foreach object [get_fanout -from $sources -flat -trace_arcs timing] {
      set name [get_full_name $object]
      lappend names $name
      if {[dict exists $::tile_inputs $name] && ![dict exists $done $name]} { lappend starts $object }
    }
  }
  return $names
}

set owners {}
set groups {}
set sides {}
foreach pin $tile_pins {
  set through [get_full_name $pin]
  set near [expr {$view eq "flat" ? [far_loads $pin] : [list $pin]}]
  set cone [cone $near]
  set taken {}
  foreach name $cone {
    if {![dict exists $owners $name]} continue
    foreach owner [dict get $owners $name] { dict set taken $owner 1 }
  }
  set index 0
  while {[dict exists $taken $index]} { incr index }
  if {$index == [llength $groups]} {
    lappend groups {}
    lappend sides {}
  }
  lset groups $index end+1 $pin
  foreach name [lsort -unique $cone] { dict lappend owners $name $index }
  set group_sides [lindex $sides $index]
  foreach object $near { dict set group_sides [get_full_name $object] $through }
  lset sides $index $group_sides
}
unset owners

# Paths through each group
# Each path is asked for by the edge at the tile pin, so a pin's figure for an edge is the worst
# slack of the paths through it with that edge, counted the same way in both sessions.
set path_limit 100000
set endpoints {}
set pin_slacks {}
foreach group $groups group_sides $sides {
  foreach {check delay edge} {setup max rise setup max fall hold min rise hold min fall} {
    set paths [find_timing_paths -${edge}_through $group -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $paths] >= $path_limit} { error "flat_timing: $path_limit or more endpoints through a group of [llength $group] tile pins" }
    foreach path $paths {
      set endpoint [get_full_name [$path pin]]
      set through ""
      foreach point [[$path path] pins] {
        set name [get_full_name $point]
        if {[dict exists $group_sides $name]} {
          set through [dict get $group_sides $name]
          break
        }
      }
      if {$through eq ""} { error "flat_timing: the path to $endpoint passes no tile pin of its group" }
      if {$view eq "flat" && [lindex [split $endpoint /] 0] in $tile_names} {
        set entry ""
        foreach point [[$path path] pins] {
          set name [get_full_name $point]
          if {[dict exists $entries $name]} {
            set entry [dict get $entries $name]
            break
          }
        }
        if {$entry eq ""} { error "flat_timing: no tile input on the path through $through to $endpoint" }
        set endpoint $entry
      }
      set slack [expr {[$path slack] * 1e12}]
      set key [list $through $endpoint $check]
      if {![dict exists $endpoints $key] || $slack < [dict get $endpoints $key]} { dict set endpoints $key $slack }
      set key [list $through $check $edge]
      if {![dict exists $pin_slacks $key] || $slack < [dict get $pin_slacks $key]} { dict set pin_slacks $key $slack }
    }
  }
}

# Figures by pin and by endpoint
foreach pin $tile_pins {
  set through [get_full_name $pin]
  set figures [lmap {check edge} {setup rise setup fall hold rise hold fall} {
    expr {[dict exists $pin_slacks [list $through $check $edge]] ? [format %.2f [dict get $pin_slacks [list $through $check $edge]]] : "none"}
  }]
  puts $report "pin [get_full_name [$pin instance]] [get_property $pin name] [get_property $pin direction] $figures"
}
set pairs [lsort -unique [lmap key [dict keys $endpoints] { lrange $key 0 1 }]]
foreach pair $pairs {
  set figures [lmap check {setup hold} {
    expr {[dict exists $endpoints [list {*}$pair $check]] ? [format %.2f [dict get $endpoints [list {*}$pair $check]]] : "none"}
  }]
  puts $report "endpoint [join $pair] $figures"
}

puts $report "end $count [llength $pairs]"
close $report
file rename -force $::env(FLAT_REPORT).new $::env(FLAT_REPORT)
set means [lmap clock $reference_clocks { format "%s %.1f" $clock [mean_clock_arrival $clock] }]
puts "flat_timing: $view in $mode at $corner, $count tile pins, [llength $pairs] endpoints through them, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]], worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]], mean clock arrival [join $means {, }] ps"
puts "flat_timing: [llength $tile_pins] tile pins asked for in [llength $groups] groups"
puts "flat_timing: port reference [join [dict values [dict map {clock pin} $references { list "$clock $pin" }]] {, }]"
