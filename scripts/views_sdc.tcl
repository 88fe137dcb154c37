# Hand-off SDC of one mode, with the port budgets' reference pins written out
# Our SDCs find the register nearest the mean clock arrival through the sign-off command's SDC
# procedures (/opt/signoff/sdc.tcl), which integration does not have. We load the routed top at
# SS, TT and FF together, so that at_mean_arrival picks one register for all three corners, and
# write its name in place of each call.
set level biela_irc
set mode $::env(VIEWS_MODE)
set corners {slow typical fast}
source [file join [file dirname [info script]] views_design.tcl]

set source_sdc $::env(VIEWS_SDC)
set handle [open $source_sdc]
set text [read $handle]
close $handle

set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Reference pins
set source_line "source /opt/signoff/sdc.tcl\n"
if {[string first $source_line $text] < 0} { error "views: $source_sdc does not source /opt/signoff/sdc.tcl" }
set text [string map [list $source_line ""] $text]
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} { error "views: no reference pin for $clock, so the clock has no tree" }
  set pin [get_full_name [lindex $words 3]]
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  puts "views_sdc $mode: $clock counts from $pin"
}
if {[regexp {mean_clock_arrival|at_mean_arrival|/opt/signoff} $text]} {
  error "views: $source_sdc still needs /opt/signoff/sdc.tcl after its reference pins are written"
}

set lines [split $text \n]
set header "# Written by scripts/views_sdc.tcl from [file tail $source_sdc]. The port budgets count from the\n#\
registers nearest the mean clock arrival of the routed top at SS, TT and FF."
set handle [open $::env(VIEWS_OUTPUT).new w]
puts -nonewline $handle [join [linsert $lines 1 $header] \n]
close $handle
file rename -force $::env(VIEWS_OUTPUT).new $::env(VIEWS_OUTPUT)
