# SCAN FLOP SWAP OF THE 1.6 GHZ GRADE
# flow/scan_swap.tcl with one change: falling-edge flops stay plain as well. In 1.3 they are the
# receive lanes' first registers, which take the lanes at the falling edge of rx_clk, and the
# crossing FIFOs' write-pointer copies, which hand the pointer to the reader half an rx_clk period
# after the writer moves it. In a chain such a flop shifts at the falling edge: after a rising-edge
# flop it takes that flop's new value in the same cycle and the chain shifts one bit short, and at a
# chain's head it takes scan_in at the falling edge, where the scan flush bench drives it (run r15e:
# 227 of 471 bits wrong on that chain). Plain, they work in capture mode as in functional mode, and
# the rising-edge registers around them stay in the chains.
set block [ord::get_db_block]
set db [ord::get_db]

# Rising-edge flops become SDFH of the same size and Vt. The OCCs' own flops and the falling-edge
# flops stay unscanned, and flops with an asynchronous reset have no scan twin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
set falling 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} continue
  set name [$inst getName]
  if {[regexp {^u_(core|rx)_occ[./]} $name]} {
    incr kept
    continue
  }
  if {$edge eq "L"} {
    incr falling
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
puts "Scan swap: $swapped flops replaced by scan flops, $kept OCC flops and $falling falling-edge flops left plain"
