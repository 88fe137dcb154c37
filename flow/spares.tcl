# Spare cells by plan
# Each cluster gets its plan's mix, with names spare_<cluster>_<kind>_<n>. The cells are stacked
# in short lines around the cluster's center and fixed there, so that the next global placement
# works around them. Each level's detailed placement then legalizes them with the rest and fixes
# them again. The plan's format is given in Biela-IRC floorplan, section Spare cells.

proc spare_plan { path } {
  set plan [dict create cells {} mix {} clusters {} reach 0]
  set file [open $path]
  set number 0
  while { [gets $file line] >= 0 } {
    incr number
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      cell {
        dict set plan cells [lindex $words 1] [lindex $words 2]
      }
      mix {
        dict set plan mix [lindex $words 1] [lindex $words 2]
      }
      cluster {
        dict lappend plan clusters [lrange $words 1 3]
      }
      reach {
        dict set plan reach [lindex $words 1]
      }
      default {
        error "spares: $path line $number is not a plan line: $line"
      }
    }
  }
  close $file
  dict for {kind count} [dict get $plan mix] {
    if { ![dict exists $plan cells $kind] } {
      error "spares: $path mixes $kind, which has no cell"
    }
  }
  return $plan
}

proc spare_clusters { plan } {
  return [dict get $plan clusters]
}

# Every input on the cluster's tie-low net, every flop clocked from the clock port's own net and
# shifted by scan_en. The flops keep their SI and QN open for the chains and stay free, because
# a flop that may not be touched stops the tree builder.
proc spare_cluster { plan name clock copies x y } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [$row getOrigin] row_x row_y

  set clock_port [$block findBTerm $clock]
  if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
    error "spares: no net on clock port $clock"
  }
  set clock_net [$clock_port getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if { $scan_enable eq "NULL" } {
    error "spares: scan_en has no net"
  }

  # Cells of the cluster
  set cells {}
  dict for {kind count} [dict get $plan mix] {
    set master [$db findMaster [dict get $plan cells $kind]]
    if { $master eq "NULL" } {
      error "spares: no cell [dict get $plan cells $kind]"
    }
    for { set n 0 } { $n < $count * $copies } { incr n } {
      set inst_name spare_${name}_${kind}_$n
      if { [$block findInst $inst_name] ne "NULL" } {
        error "spares: $inst_name exists already"
      }
      lappend cells [list $kind [odb::dbInst_create $block $master $inst_name]]
    }
  }

  # Tie-low net from the first tie-low cell
  set low [odb::dbNet_create $block spare_${name}_low]
  set tie [$block findInst spare_${name}_tielo_0]
  if { $tie eq "NULL" } {
    error "spares: cluster $name has no tie-low cell"
  }
  [$tie findITerm L] connect $low

  foreach entry $cells {
    lassign $entry kind inst
    if { $kind eq "dff" } {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm D] connect $low
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1

  # Lines of at most 4 um around the center, on the site and row grid
  set line_limit [expr { 4 * $dbu }]
  set lines {}
  set line {}
  set width 0
  foreach entry $cells {
    set inst [lindex $entry 1]
    set cell_width [[$inst getMaster] getWidth]
    if { $width + $cell_width > $line_limit && [llength $line] } {
      lappend lines [list $width $line]
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell_width
  }
  lappend lines [list $width $line]
  set center_x [expr { round($x * $dbu) }]
  set center_y [expr { round($y * $dbu) }]
  set line_y [expr { $row_y + $row_height * round(($center_y - $row_y) / double($row_height) - [llength $lines] / 2.0) }]
  foreach entry $lines {
    lassign $entry width line
    set cell_x [expr { $row_x + $site_width * round(($center_x - $width / 2 - $row_x) / double($site_width)) }]
    foreach inst $line {
      $inst setLocation $cell_x $line_y
      $inst setOrient R0
      $inst setPlacementStatus FIRM
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr line_y $row_height
  }
  return [llength $cells]
}

# Every cluster of the plan at the centers given by name
proc spare_cells { plan centers } {
  set total 0
  foreach cluster [spare_clusters $plan] {
    lassign $cluster name clock copies
    if { ![dict exists $centers $name] } {
      error "spares: the floorplan gives cluster $name no center"
    }
    lassign [dict get $centers $name] x y
    incr total [spare_cluster $plan $name $clock $copies $x $y]
    puts [format "spares: cluster %s at (%.2f, %.2f) um on %s" $name $x $y $clock]
  }
  if { [dict size $centers] != [llength [spare_clusters $plan]] } {
    error "spares: the floorplan gives [dict size $centers] clusters, the plan [llength [spare_clusters $plan]]"
  }
  global_connect
  puts "spares: $total cells in [dict size $centers] clusters"
}

proc spare_instances { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Free for the legalizer, and fixed again after it
proc spare_release { } {
  foreach inst [spare_instances] {
    $inst setPlacementStatus PLACED
  }
}

proc spare_fix { } {
  set count 0
  foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "spares: $count cells fixed"
}
