# Gate netlist of a placed or routed database, with its parasitics if asked
# The estimate needs a library loaded first, or the layer values are read in the wrong units.
if {[info exists ::env(NETLIST_SPEF)]} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_VERILOG)

# Parasitics
# extracted from the routed metal, or estimated from placement or global routes
if {[info exists ::env(NETLIST_SPEF)]} {
  if {$::env(NETLIST_PARASITICS) eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(NETLIST_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$::env(NETLIST_PARASITICS) -spef_file $::env(NETLIST_SPEF)
  }
}
