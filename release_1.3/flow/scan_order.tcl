# SCAN CHAINS OF THE 1.6 GHZ GRADE
# The chains are ordered by clock leaf as in 1.2, then each chain takes its falling-edge flops first.
source [file join [file dirname [info script]] .. .. release_1.2 flow scan_order.tcl]

# FALLING-EDGE FLOPS FIRST
# The receive lanes are first taken by falling-edge registers in 1.3, and those shift at the falling
# edge of the scan clock. After a rising-edge flop in a chain, such a flop would take that flop's
# new value in the same cycle, like a lockup latch, and the chain would shift one bit short; ahead
# of every rising-edge flop each shifts once a cycle. So each chain takes its falling-edge flops
# first, in the order that they had, then the rest; the ports and the last flop stay.
set block [ord::get_db_block]
set falling_chains 0
set falling_flops 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set first [scan_next [$bterm getNet]]
  if {$first eq "NULL"} { error "no chain behind [$bterm getName]" }
  set head [[$first findITerm SI] getNet]
  set flops {}
  set net $head
  while {[set inst [scan_next $net]] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set falling {}
  set rising {}
  foreach inst $flops {
    if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
  }
  if {![llength $falling]} continue
  if {[lindex $flops end] in $falling} {
    error "chain [$bterm getName] ends on the falling-edge flop [[lindex $flops end] getName]"
  }
  set order [concat $falling $rising]
  foreach inst $flops { [$inst findITerm SI] disconnect }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  incr falling_chains
  incr falling_flops [llength $falling]
}
puts "Scan order: $falling_flops falling-edge flops put first in $falling_chains chains"
