# Gate netlist of a placed or routed database, and estimated parasitics if asked
# The estimate needs a library loaded first, or the layer values are read in the wrong units.
if {[info exists ::env(NETLIST_SPEF)]} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_VERILOG)

if {[info exists ::env(NETLIST_SPEF)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$::env(NETLIST_ESTIMATE) -spef_file $::env(NETLIST_SPEF)
}
