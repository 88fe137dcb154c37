# Scan flops in place of the plain ones
# Each DFFHQNx<n> of the strip becomes SDFHx<n> of the same threshold, with the same name, place
# and nets, and its SE pin on scan_en. SI stays open until the chains are stitched after the first
# placement. The tiles and SRAMs are blocks and keep their own scan.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$master isSequential] } {
    continue
  }
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold] } {
    lappend refused "[$inst getName] ([$master getName])"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if { $scan_master eq "NULL" } {
    error "scan: no SDFHx${drive}_ASAP7_75t_$threshold for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if { $status ne "NONE" } {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
if { [llength $refused] } {
  error "scan: [llength $refused] registers have no scan twin, such as [lindex $refused 0]"
}
puts "scan: $swapped flops replaced by scan flops"
