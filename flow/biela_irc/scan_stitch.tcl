# Scan chains by location
# Chain c (0 to 15) enters at scan_in[c] and runs through tile chain c mod 4 of stack c/4 from level
# 3 down, as the netlist already connects it. From the level-0 tile's scan_out it continues through
# a segment of the strip's clk flops and leaves at scan_out[c]. The strip's clk flops are split by x
# into four equal groups, one under each stack, and each group into four equal columns, one for each
# tile chain, which run row by row from the tiles down to the south edge. Chain 16 holds the clk_reg
# flops, from scan_in[16] to scan_out[16]. ASAP7's scan flops give QN only, so each flop inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stacks 4
set tile_chains 4

# First placement
# The pins are placed with the floorplan, so the flow skips its own placement without them. We
# place once here to learn where each flop lies.
global_placement -density $::env(PLACE_DENSITY)

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Spare cells
# The strip's rows fall into rectangles of rows with the same ends: those between the SRAM pairs,
# those east of the east pair and those above the SRAMs, lettered a, b, c in order of their foot
# and west end. Each rectangle takes a line of clusters along its middle, as many as keep every
# point of its rows within the plan's reach. Two more clusters stand at the middle of the
# register file and of the register port's front end, as the first placement put them. They
# are made here, before the flops are collected, so that their flops join the chains.
source $::env(PROJECT_DIR)/flow/spares.tcl
set spare_plan [spare_plan $::env(SPARE_PLAN)]
set reach [dict get $spare_plan reach]
set strip_top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "irc_tile" } {
    set tile_foot [[$inst getBBox] yMin]
    if { $strip_top eq "" || $tile_foot < $strip_top } {
      set strip_top $tile_foot
    }
  }
}
set extents {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $strip_top } {
    dict lappend extents [list [$box xMin] [$box xMax]] [$box yMin]
  }
}
set rectangles {}
dict for {extent feet} $extents {
  set feet [lsort -integer $feet]
  set start [lindex $feet 0]
  set previous $start
  foreach foot [concat [lrange $feet 1 end] [list ""]] {
    if { $foot eq "" || $foot != $previous + $row_height } {
      lappend rectangles [list $start [lindex $extent 0] [lindex $extent 1] [expr { $previous + $row_height }]]
      set start $foot
    }
    set previous $foot
  }
}
set rectangles [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]]
set rectangles [lsort -integer -index 0 $rectangles]
set spare_centers {}
set letters {a b c d e f g h}
set index 0
foreach rectangle $rectangles {
  lassign $rectangle y_min x_min x_max y_max
  set width [expr { double($x_max - $x_min) / $dbu }]
  set height [expr { double($y_max - $y_min) / $dbu }]
  set lines 1
  while { $height / (2 * $lines) >= 0.8 * $reach } {
    incr lines
  }
  set pitch [expr { 2 * sqrt($reach ** 2 - ($height / (2 * $lines)) ** 2) }]
  set count [expr { int(ceil($width / $pitch)) }]
  for { set line 0 } { $line < $lines } { incr line } {
    for { set k 0 } { $k < $count } { incr k } {
      dict set spare_centers [lindex $letters $index][expr { $line * $count + $k }] [list \
        [expr { double($x_min) / $dbu + ($k + 0.5) * $width / $count }] \
        [expr { double($y_min) / $dbu + ($line + 0.5) * $height / $lines }]]
    }
  }
  puts [format "spares: rows %.2f to %.2f um by %.2f to %.2f um take %d clusters" \
    [expr { double($x_min) / $dbu }] [expr { double($x_max) / $dbu }] \
    [expr { double($y_min) / $dbu }] [expr { double($y_max) / $dbu }] [expr { $lines * $count }]]
  incr index
}
foreach {name unit} {file u_regs.u_file.* reg u_regs.u_frontend.*} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $unit [$inst getName]] } {
      set box [$inst getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count
    }
  }
  if { !$count } {
    error "spares: no cell of $unit"
  }
  dict set spare_centers $name [list [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]]
}
spare_cells $spare_plan $spare_centers

proc port_net { block name } {
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc port_location { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The clock port behind a flop, through buffers and inverters
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] } {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A synchronizer's first stage must not end a chain, where it would drive a port. The flop nearest
# the end that is not one takes the last place.
proc safe_end { flops } {
  for { set index [expr { [llength $flops] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![string match *sync*stage_first* [[lindex $flops $index] getName]] } {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  error "scan: every flop of a chain is a synchronizer's first stage"
}

# Rows from north to south, each in the opposite direction to the one above
proc serpentine { flops row_height } {
  set entries {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $row_height }]
    lappend entries [list [expr { -$row }] [expr { $row % 2 ? -$x : $x }] $inst]
  }
  set entries [lsort -integer -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]
  return [lmap entry $entries { lindex $entry 2 }]
}

# Nearest flop next, from a starting point
proc nearest_first { flops x y } {
  set order {}
  while { [llength $flops] } {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend order $inst
    lassign [$inst getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Each QN to the next SI from the given net, and the last QN to the port in place of its tie
proc stitch { block chain first_net flops } {
  set previous $first_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $previous
    }
  }
  if { [llength [$previous getBTerms]] } {
    error "scan: the last flop of chain $chain already drives a port"
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if { $tie_net ne "NULL" && ![llength [$tie_net getBTerms]] } {
    set ties {}
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { !$loads } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Flops by clock
set compute {}
set register {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan: [$inst getName] is not placed"
  }
  switch -- [clock_port $inst] {
    clk { lappend compute $inst }
    clk_reg { lappend register $inst }
    default { error "scan: [$inst getName] is clocked from neither clk nor clk_reg" }
  }
}
set chains [expr { $stacks * $tile_chains }]
if { [llength $compute] < $chains || [llength $register] < 1 } {
  error "scan: [llength $compute] clk flops and [llength $register] clk_reg flops are too few for the chains"
}

# Strip segments, stack by stack from west to east
proc by_x { flops } {
  set entries [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]
  return [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
}

set compute [by_x $compute]
set total [llength $compute]
for { set stack 0 } { $stack < $stacks } { incr stack } {
  set group [lrange $compute [expr { $stack * $total / $stacks }] [expr { ($stack + 1) * $total / $stacks - 1 }]]
  set count [llength $group]

  # Tile chains of this stack by the x of their level-0 scan_out pins, so that the columns and the
  # chains that feed them run side by side
  set tile [$block findInst u_tile_s${stack}_l0]
  set pins {}
  for { set t 0 } { $t < $tile_chains } { incr t } {
    lassign [[$tile findITerm "scan_out\[$t\]"] getAvgXY] found pin_x pin_y
    lappend pins [list $pin_x $t]
  }
  set order [lmap entry [lsort -integer -index 0 $pins] { lindex $entry 1 }]

  for { set column 0 } { $column < $tile_chains } { incr column } {
    set t [lindex $order $column]
    set chain [expr { $stack * $tile_chains + $t }]
    set flops [lrange $group [expr { $column * $count / $tile_chains }] [expr { ($column + 1) * $count / $tile_chains - 1 }]]
    set flops [safe_end [serpentine $flops $row_height]]

    set output [$tile findITerm "scan_out\[$t\]"]
    set first_net [$output getNet]
    if { $first_net eq "NULL" } {
      set first_net [odb::dbNet_create $block "scan_chain_${chain}_tile"]
      $output connect $first_net
    }
    stitch $block $chain $first_net $flops
    puts "scan: chain $chain has [llength $flops] strip flops after [$tile getName]/scan_out\[$t\], from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  }
}

# clk_reg chain
set chain $chains
set flops [safe_end [nearest_first $register {*}[port_location $block "scan_in\[$chain\]"]]]
stitch $block $chain [port_net $block "scan_in\[$chain\]"] $flops
puts "scan: chain $chain has [llength $flops] clk_reg flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
