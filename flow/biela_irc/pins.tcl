# Pins by interface: streams west, weights east, the rest south
source $::env(TOP_FLOORPLAN_TCL)
global floorplan

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports along a side, alternating over the given layers, each pin on
# a track of its own layer
proc place_along { names side from to layers } {
  set die [lindex $::floorplan(die) 2]
  set count [llength $names]
  set step [expr { ($to - $from) / max($count - 1, 1) }]
  set pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  set offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set along [expr { $from + $index * $step }]
    set track [expr { [dict get $offset $layer] + round(($along - [dict get $offset $layer]) \
      / [dict get $pitch $layer]) * [dict get $pitch $layer] }]
    switch $side {
      west { place_pin -pin_name $name -layer $layer -location [list 0 $track] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer -location [list $die $track] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $track 0] -force_to_die_boundary }
    }
    incr index
  }
}

# Streams enter the strip's west end, covariance below the channel matrix
lassign $floorplan(pins,west) low high
set middle [expr { ($low + $high) / 2 }]
place_along [ports_matching {cov_*}] west $low [expr { $middle - 0.2 }] {M4 M6}
place_along [ports_matching {chan_*}] west [expr { $middle + 0.2 }] $high {M4 M6}

# Weights leave the strip's east end
lassign $floorplan(pins,east) low high
place_along [ports_matching {wgt_*}] east $low $high {M4 M6}

# South edge: clock at the trunk, then resets and scan enable beside it, the
# register port east of them, and the scan ports under the stacks they serve
lassign $floorplan(clock,pin) clock_x
place_along {clk} south $clock_x $clock_x {M5}
place_along [ports_matching {rst_n scan_en}] south [expr { $clock_x - 3.0 }] [expr { $clock_x - 1.5 }] {M5}
place_along [ports_matching {clk_reg rst_reg_n}] south [expr { $clock_x + 1.5 }] [expr { $clock_x + 3.0 }] {M5}
place_along [ports_matching {reg_*}] south [expr { $clock_x + 6.0 }] [expr { $clock_x + 42.0 }] {M5 M7}

set scan_in [ports_matching {scan_in*}]
set scan_out [ports_matching {scan_out*}]
for { set stack 0 } { $stack < 4 } { incr stack } {
  lassign $floorplan(tile,$stack,0) x
  set chains [list [expr { 4 * $stack }] [expr { 4 * $stack + 3 }]]
  place_along [lrange $scan_in {*}$chains] south [expr { $x + 12.0 }] [expr { $x + 15.0 }] {M5}
  place_along [lrange $scan_out {*}$chains] south [expr { $x + 16.0 }] [expr { $x + 19.0 }] {M5}
}
place_along [lrange $scan_in 16 16] south [expr { $clock_x + 44.0 }] [expr { $clock_x + 44.0 }] {M5}
place_along [lrange $scan_out 16 16] south [expr { $clock_x + 45.0 }] [expr { $clock_x + 45.0 }] {M5}
