# Routes only the ECO's changed nets, on the held DEF where every other net is special wiring
# Inputs (environment): ECO_LEFS (technology LEF first), ECO_HELD_DEF, ECO_ROUTED_DEF,
# ECO_REPORTS (folder), ECO_BOTTOM_LAYER and ECO_TOP_LAYER (the metals the new wires may use)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]
# A net that only gains pins comes as its old wires (special wiring) and its new pins with the old
# pin nearest to them: it is routed as an ordinary net, around its own old wires.
set branches 0
if { [info exists ::env(ECO_BRANCH_NETS)] } {
  foreach name [split [string trim [exec cat $::env(ECO_BRANCH_NETS)]] "\n"] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco_route: branch net $name is not in the held DEF"
    }
    $net clearSpecial
    incr branches
  }
}
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    incr routed
  }
}
puts "eco_route: [llength [$block getNets]] nets, $routed of them to route ($branches as branches) on $::env(ECO_BOTTOM_LAYER) to $::env(ECO_TOP_LAYER)"

set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(ECO_REPORTS)/guides.txt -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_REPORTS)/drc.rpt -verbose 1
write_def $::env(ECO_ROUTED_DEF)
