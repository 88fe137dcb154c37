# The top with its tiles, flat or on the tile's Liberty view, at one corner
# The caller sets view (flat or model) and corner, and can set sdc to read a file other than FLAT_SDC.
# FLAT_TOP, FLAT_SDC and the FLAT_TOP_ and FLAT_TILE_ variables name the design, its constraints and
# the levels' netlists and parasitics.
set tag [dict get {slow SS typical TT fast FF} $corner]
set tile_cell irc_tile
if {$view ni {flat model}} { error "flat_design: the view is flat or model, not $view" }

# Inputs
# Flat timing needs the tile as routed: without its netlist and parasitics there is nothing to time.
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set inputs [list "routed tile netlist" $tile_netlist "routed tile parasitics" $tile_spef \
                "top netlist" $::env(FLAT_TOP_NETLIST) "top parasitics" $::env(FLAT_TOP_SPEF)]
if {$view eq "model"} {
  set tile_lib $::env(FLAT_TILE_VIEWS)/${tile_cell}_$corner.lib
  lappend inputs "tile Liberty view" $tile_lib
}
foreach {what file} $inputs {
  if {![file exists $file]} { error "flat_design: no $what ($file)" }
}

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
if {$view eq "model"} {
  read_liberty $tile_lib
}

# Netlists
read_verilog $::env(FLAT_TOP_NETLIST)
if {$view eq "flat"} {
  read_verilog $tile_netlist
}
link_design $::env(FLAT_TOP)
set tiles [get_cells * -filter "ref_name == $tile_cell"]
if {![llength $tiles]} { error "flat_design: no instance of $tile_cell in $::env(FLAT_TOP)" }

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}

# Constraints
# The SDC sets port loads, which are timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
if {![info exists sdc]} { set sdc $::env(FLAT_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
