# One level of the hand-off set at one mode and corner: cells linked, nets annotated, slack
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] views_design.tcl]

# Cells without a Liberty view
set references {}
foreach cell [get_cells *] {
  dict incr references [get_property $cell ref_name]
}
set unresolved {}
dict for {reference count} $references {
  if {![llength [get_lib_cells -quiet */$reference]]} { lappend unresolved "$reference ($count)" }
}

# Constraints as integration reads them
# The top's hand-off SDC names its reference pins and sources nothing. The tile's SDC is not
# handed over, so the tile is read without one and gives no slack. A port load set by the SDC
# is timed wrongly until the parasitics are read again.
if {$level eq "biela_irc"} {
  set ::clock_tree_built 1
  read_sdc $views/biela_irc/biela_irc.$mode.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $spef
}

# Annotation
# Every net with a load must carry parasitics. An output that the netlist leaves open has no
# wire and no load, so it is counted apart.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found (\d+)} $text] != 2} { error "views: can't read report_parasitic_annotation" }
regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers
set loaded 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] >= 2} { incr loaded }
}
set unannotated {}
set open 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} { error "views: can't find the driver '$name' of report_parasitic_annotation" }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    incr open
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others > 0} { lappend unannotated [get_full_name $net] } else { incr open }
}

# Slack
if {$level eq "biela_irc"} {
  set setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  set hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]
} else {
  set setup none
  set hold none
}

# Report
set report [open $::env(VIEWS_REPORT).new w]
puts $report "level $level"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "cells [llength [get_cells *]]"
puts $report "unresolved [llength $unresolved] [join $unresolved {, }]"
puts $report "loaded_nets $loaded"
puts $report "unannotated [llength $unannotated] [join [lrange $unannotated 0 9] {, }]"
puts $report "partial_drivers $partial_drivers"
puts $report "open_outputs $open"
puts $report "setup_ps $setup"
puts $report "hold_ps $hold"
puts $report "end"
close $report
file rename -force $::env(VIEWS_REPORT).new $::env(VIEWS_REPORT)
puts "views_check $level $mode $corner: [llength $unresolved] unresolved cells,\
[llength $unannotated] of $loaded loaded nets unannotated ($partial_drivers partly), setup $setup ps, hold $hold ps"
