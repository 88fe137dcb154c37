# Placed-design checks: constraints that match nothing, unconstrained endpoints, macro legality and unconnected supplies

read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Constraints
puts "check: reading constraints"
read_sdc $::env(CHECK_SDC)
puts "check: constraint setup"
# Inputs that a set_max_delay bounds, such as the tied tile position, need no input delay
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "check: constraint setup done"

# Macros inside the core and on the manufacturing grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros 0
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro outside the core: [$inst getName]"
    incr bad_macros
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "check: macro off the manufacturing grid: [$inst getName]"
    incr bad_macros
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro not fixed: [$inst getName] [$inst getPlacementStatus]"
    incr bad_macros
  }
}
puts "check: macros $macros illegal $bad_macros"

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      if {$unconnected < 10} {
        puts "check: supply pin unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    } elseif {[$net getSigType] ni {POWER GROUND}} {
      puts "check: supply pin on a signal net: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts "check: unconnected supply pins $unconnected"
puts "check: end"
