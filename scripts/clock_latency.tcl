# Clock latency and skew over every register of a level, at one corner
# Reads the final database, extracts its wires, and times the clock with the level's SDC, so the
# latency counts from the clock pin with the SDC's derates. Fails outside the limits given.
set corner $::env(LEVEL_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_db $::env(LEVEL_ODB)

# Extracted wires
set spef $::env(LEVEL_WORK)/$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set clock [get_clocks $::env(LEVEL_CLOCK)]
set_propagated_clock $clock

# Latest rising arrival at each register of the clock
set arrivals {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
if {![llength $arrivals]} {
  puts "clock_latency $corner: FAIL, no registers on $::env(LEVEL_CLOCK)"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

# Limits
# The specification's latency window is for SS, and its skew limit holds at every corner.
set failures {}
if {$skew > $::env(SKEW_MAX)} { lappend failures "skew over $::env(SKEW_MAX) ps" }
if {$corner eq "slow" && $earliest < $::env(LATENCY_MIN)} { lappend failures "latency under $::env(LATENCY_MIN) ps" }
if {$corner eq "slow" && $latest > $::env(LATENCY_MAX)} { lappend failures "latency over $::env(LATENCY_MAX) ps" }
set verdict [expr {[llength $failures] ? "FAIL, [join $failures {, }]" : "pass"}]
puts [format "clock_latency %s: %d registers, latency %.1f to %.1f ps, skew %.1f ps: %s" \
  $corner [llength $arrivals] $earliest $latest $skew $verdict]
puts "clock_latency $corner: earliest $earliest_pin, latest $latest_pin"
if {[llength $failures]} { exit 1 }
