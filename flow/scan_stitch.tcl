set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# CLOCK DOMAINS
# A flop belongs to the OCC that its clock net leads back to, through buffers, inverters and clock gates.
proc clock_domain {net} {
  global domain_of_net
  set key [$net getName]
  if {[info exists domain_of_net($key)]} { return $domain_of_net($key) }
  set domain ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^(u_(core|rx)_occ)[./]} [$inst getName] -> occ]} {
      set domain $occ
    } else {
      foreach input {CLK A} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set domain [clock_domain [$iterm getNet]]
          break
        }
      }
    }
  }
  set domain_of_net($key) $domain
  return $domain
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} { error "no OCC drives the clock of [$inst getName]" }
  dict lappend flops $domain $inst
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes straight from a port or from a flop of the other domain must not end a chain,
# since its metastable output would then reach a scan port.
proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {![[$source getMaster] isSequential]} { return 0 }
  set clock [$source findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
  return [expr {[clock_domain [$clock getNet]] ne $domain}]
}

# CHAINS BY DOMAIN
# The chains are shared out between the domains so that the longest chain is as short as it can be.
set domains [lsort [dict keys $flops]]
set best_length -1
set counts [lmap domain $domains {llength [dict get $flops $domain]}]
proc longest {counts shares} {
  set longest 0
  foreach count $counts share $shares {
    set longest [expr {max($longest, ($count + $share - 1) / $share)}]
  }
  return $longest
}
if {[llength $domains] == 1} {
  set shares [list $chain_count]
} elseif {[llength $domains] == 2} {
  set shares {}
  for {set first 1} {$first < $chain_count} {incr first} {
    set candidate [list $first [expr {$chain_count - $first}]]
    set length [longest $counts $candidate]
    if {$best_length < 0 || $length < $best_length} {
      set best_length $length
      set shares $candidate
    }
  }
} else {
  error "scan stitching expects one or two clock domains, found $domains"
}

# ORDER BY LOCATION
# Each chain takes a vertical strip of its domain's flops: up the west half of the strip and back down
# the east half in steps of 5 um, so that both ends lie near the scan ports on the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc strip_order {insts dbu} {
  set points [lmap inst $insts { list $inst {*}[centre $inst] }]
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lrange $points 0 [expr {$half - 1}]]
  set east [lrange $points $half end]
  set band [expr {5 * $dbu}]
  set order {}
  foreach side [list $west $east] direction {increasing decreasing} {
    set keyed [lmap point $side {
      lassign $point inst x y
      set row [expr {$y / $band}]
      list $inst [expr {$row % 2 ? -$x : $x}] $row
    }]
    set keyed [lsort -integer -index 1 $keyed]
    foreach point [lsort -integer -$direction -index 2 $keyed] { lappend order [lindex $point 0] }
  }
  return $order
}

set dbu [$block getDefUnits]
set chains {}
foreach domain $domains share $shares {
  set insts [dict get $flops $domain]
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]]
  set total [llength $by_x]
  for {set chain 0} {$chain < $share} {incr chain} {
    set first [expr {$chain * $total / $share}]
    set last [expr {($chain + 1) * $total / $share - 1}]
    set members [lmap point [lrange $by_x $first $last] { lindex $point 0 }]
    set order [strip_order $members $dbu]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $order $index] $domain]} break
    }
    if {$index < 0} { error "chain of $domain holds only synchronizer first stages" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    set x_mean [expr {[tcl::mathop::+ {*}[lmap inst $order { lindex [centre $inst] 0 }]] / [llength $order]}]
    lappend chains [list $x_mean $domain $order]
  }
}

# STITCHING
# Chains take the scan ports in the order of their strips from west to east. The scan outputs lose
# the tie cells that held them low in the netlist.
set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in*} $name]} continue
  set name
}]]
if {[llength $scan_ports] != $chain_count} { error "found [llength $scan_ports] scan inputs for $chain_count chains" }
set port_x {}
foreach name $scan_ports {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  lappend port_x [list $name [[$bpin getBBox] xMin]]
}
set port_x [lsort -integer -index 1 $port_x]
set chains [lsort -integer -index 0 $chains]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-14s %-14s %-12s %8s %s" scan_in scan_out domain flops last]
foreach chain $chains port $port_x {
  lassign $chain x_mean domain order
  set in_name [lindex $port 0]
  set out_name [string map {scan_in scan_out} $in_name]

  set in_bterm [$block findBTerm $in_name]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_name]
    $in_bterm connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }

  set out_bterm [$block findBTerm $out_name]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [$iterm isOutputSignal]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $out_bterm connect $net
  puts $report [format "%-14s %-14s %-12s %8d %s" $in_name $out_name $domain [llength $order] [[lindex $order end] getName]]
}
close $report
puts "Scan stitch: [llength $chains] chains, lengths [lmap chain $chains { llength [lindex $chain 2] }]"

source $::env(HOOKS_DIR)/port_buffers.tcl
