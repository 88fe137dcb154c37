# Timing of the ECO's new paths and of the worst paths, at one corner, in OpenSTA
# The top is read with the tiles' Liberty views, as sign-off reads it. Inputs (environment): those of
# scripts/flat_design.tcl (FLAT_ variables and PLATFORM_DIR), ECO_CORNER (slow or fast),
# ECO_CELLS (the spare cells that the ECO takes, empty for the base), ECO_ENDPOINTS (their
# registers' data pins) and ECO_REPORT.
set view model
set corner $::env(ECO_CORNER)
source [file join [file dirname [info script]] .. .. scripts flat_design.tcl]

set check [dict get {slow max fast min} $corner]
set channel [open $::env(ECO_REPORT) w]
puts $channel "corner $corner, [dict get {max setup min hold} $check]"
puts $channel "worst [format %.1f [expr {[sta::worst_slack_cmd $check] * 1e12}]] ps"
set cells [string trim $::env(ECO_CELLS)]
foreach name $cells {
  set pins [get_pins -quiet $name/Y]
  if {![llength $pins]} {
    set pins [get_pins -quiet $name/QN]
  }
  if {![llength $pins]} { error "new_paths: no output pin of $name" }
  set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1]
  if {![llength $paths]} { error "new_paths: no path through $name" }
  set path [lindex $paths 0]
  puts $channel [format "through %-24s slack %7.1f ps  from %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach pin [string trim $::env(ECO_ENDPOINTS)] {
  set paths [find_timing_paths -path_delay $check -to [get_pins $pin] -group_path_count 1]
  if {![llength $paths]} { error "new_paths: no path to $pin" }
  set path [lindex $paths 0]
  puts $channel [format "to %-60s slack %7.1f ps  from %s" $pin [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
close $channel
report_checks -path_delay $check -group_path_count 5 -digits 1 > $::env(ECO_REPORT).worst
puts "new_paths: wrote $::env(ECO_REPORT)"
