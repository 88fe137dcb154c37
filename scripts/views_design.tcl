# One level of the hand-off set on Liberty views, at the given corners
# The caller sets level (biela_irc or irc_tile) and corners, a list of slow, typical and fast.
# VIEWS_DIR holds the set. The top reads the tile and the SRAM as cells.
set views $::env(VIEWS_DIR)
set netlist $views/$level/$level.v
set spef $views/$level/$level.spef
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
set inputs [list $netlist $spef]
if {$level eq "biela_irc"} {
  lappend inputs $sram_lib {*}[lmap corner $corners { subst $views/irc_tile/irc_tile_$corner.lib }]
}
foreach file $inputs {
  if {![file exists $file]} { error "views: no $file" }
}

# Libraries of each corner
# The kit ships two releases of some libraries. We take the older one, as sign-off does, because
# a cell read twice keeps the first library's pins and arcs.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*]]
      if {![llength $found]} { error "views: no $family $vt library at $tag" }
      read_liberty {*}$option [lindex $found 0]
    }
  }
  if {$level eq "biela_irc"} {
    read_liberty {*}$option $sram_lib
    read_liberty {*}$option $views/irc_tile/irc_tile_$corner.lib
  }
}

# Netlist and parasitics
read_verilog $netlist
link_design $level
read_spef $spef
