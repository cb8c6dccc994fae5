# SCAN CHAINS BY CLOCK LEAF
# Once the tree stands, each chain is put in a new order in which flops on the same leaf net follow
# one another: a shift path between two flops of one leaf sees no skew and needs no hold cell. Each
# chain keeps its flops, its ports and its last flop, so the chain report still holds.
set block [ord::get_db_block]

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The next flop of a chain, through any buffers that repair put in front of its SI.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set next [scan_next $output]
    if {$next ne "NULL"} {
      lappend ::scan_buffers [$iterm getInst]
      return $next
    }
  }
  return NULL
}

proc nearest {points x y} {
  set best ""
  set best_distance -1
  foreach point $points {
    lassign $point item px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

set ::scan_buffers {}
set reordered_chains 0
set boundaries_before 0
set boundaries_after 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue

  # The first flop's SI may sit behind the port's buffer, which stays.
  set mark [llength $::scan_buffers]
  set first [scan_next [$bterm getNet]]
  if {$first eq "NULL"} { error "no chain behind [$bterm getName]" }
  set ::scan_buffers [lrange $::scan_buffers 0 [expr {$mark - 1}]]
  set head [[$first findITerm SI] getNet]
  set flops {}
  set net $head
  while {[set inst [scan_next $net]] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set last [lindex $flops end]

  set leaves [dict create]
  set previous ""
  foreach inst [lrange $flops 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {$previous ne "" && $leaf ne $previous} { incr boundaries_before }
    set previous $leaf
  }

  # Leaves in nearest-neighbour order from the chain's input, and flops likewise within a leaf.
  set start [lindex $flops 0]
  if {[$head getFirstOutput] ne "NULL"} { set start [[$head getFirstOutput] getInst] }
  lassign [scan_centre $start] x y
  set groups {}
  dict for {leaf members} $leaves {
    set xs [lmap inst $members { lindex [scan_centre $inst] 0 }]
    set ys [lmap inst $members { lindex [scan_centre $inst] 1 }]
    lappend groups [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set order {}
  while {[llength $groups]} {
    set group [nearest $groups $x $y]
    set groups [lsearch -all -inline -not -exact $groups $group]
    set points [lmap inst [dict get $leaves [lindex $group 0]] { list $inst {*}[scan_centre $inst] }]
    while {[llength $points]} {
      set point [nearest $points $x $y]
      set points [lsearch -all -inline -not -exact $points $point]
      lassign $point inst x y
      lappend order $inst
    }
    incr boundaries_after
  }
  incr boundaries_after -1
  lappend order $last

  foreach inst $order { [$inst findITerm SI] disconnect }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  incr reordered_chains
}

# BUFFERS LEFT WITHOUT LOADS
# Buffers that fed only an SI drive nothing now, and those in front of them may follow.
set removed 0
set left $::scan_buffers
while {1} {
  set kept {}
  foreach inst $left {
    set output [[$inst findITerm Y] getNet]
    if {[$inst isDoNotTouch] || ($output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]]))} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
  if {[llength $kept] == [llength $left]} break
  set left $kept
}
puts "Scan order: $reordered_chains chains by clock leaf, $removed buffers removed, leaf changes along the chains $boundaries_before before, $boundaries_after after"
