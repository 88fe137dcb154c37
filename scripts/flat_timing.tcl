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
dict for {clock pin} $references {
  puts $report "reference $clock $pin"
}
set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set count 0
set tile_pins {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[llength [get_property $pin clocks]] && [get_property $pin direction] eq "input"} continue
    lappend tile_pins $pin
    set objects [expr {$view eq "flat" ? [far_loads $pin] : $pin}]
    set figures [lmap property $properties { worst $objects $property }]
    puts $report "pin [get_full_name $tile] [get_property $pin name] [get_property $pin direction] $figures"
    incr count
  }
}

# Endpoints reached through each tile pin
# On the view, a tile input is itself the endpoint of every path into the tile. Flat, a path that
# ends inside a tile is filed under the tile input where it last entered, so that both sessions
# name the same endpoints.
set tile_names [lmap tile $tiles { get_full_name $tile }]
set entries {}
if {$view eq "flat"} {
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} continue
      foreach load [far_loads $pin] { dict set entries [get_full_name $load] [get_full_name $pin] }
    }
  }
}
set path_limit 100000
set endpoints {}
foreach pin $tile_pins {
  set through [get_full_name $pin]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $paths] >= $path_limit} { error "flat_timing: $path_limit or more endpoints through $through" }
    foreach path $paths {
      set endpoint [get_full_name [$path pin]]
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
    }
  }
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
puts "flat_timing: port reference [join [dict values [dict map {clock pin} $references { list "$clock $pin" }]] {, }]"
