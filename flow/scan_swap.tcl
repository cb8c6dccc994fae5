set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Rising-edge flops become SDFH and falling-edge flops SDFL of the same size and Vt. The OCCs' own
# flops stay unscanned, and flops with an asynchronous reset have no scan twin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} continue
  set name [$inst getName]
  if {[regexp {^u_(core|rx)_occ[./]} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops, $kept OCC flops left plain"
