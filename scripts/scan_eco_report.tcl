# Falling-edge flops outside the scan chains of a routed layout, with what a scan swap in place
# needs: their clock leaves, the room beside each for its scan twin, the rx_clk chains that would
# take them, the scan enable leaves nearby, the cells whose faults the chains cannot reach while
# they stay plain, and the setup and hold slack at their data pins. One corner is loaded.
#
# Environment: REPORT_LAYOUT (odb), REPORT_SPEF, REPORT_SDC, REPORT_CORNER (slow, fast),
# REPORT_CHAINS (chain report of the layout), REPORT_OUT (file written).
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $platform }
set project [file normalize [file join [file dirname [info script]] ..]]
foreach name {REPORT_LAYOUT REPORT_SPEF REPORT_SDC REPORT_CORNER REPORT_CHAINS REPORT_OUT} {
  if {![info exists ::env($name)]} { puts "scan_eco_report: FAIL: $name is not set"; exit 1 }
}
foreach file [list $::env(REPORT_LAYOUT) $::env(REPORT_SPEF) $::env(REPORT_SDC) $::env(REPORT_CHAINS)] {
  if {![file exists $file]} { puts "scan_eco_report: FAIL: no file $file"; exit 1 }
}
set corner $::env(REPORT_CORNER)

# LIBRARIES OF THE CORNER
set library_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach file [list AO_${vt}_${library_tag}_nldm_211120.lib.gz INVBUF_${vt}_${library_tag}_nldm_220122.lib.gz \
                  OA_${vt}_${library_tag}_nldm_211120.lib.gz SEQ_${vt}_${library_tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${library_tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(REPORT_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $project/flow/rc.tcl
read_spef $::env(REPORT_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT_OUT) w]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK DOMAIN OF A NET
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

# THE PLAIN FALLING-EDGE FLOPS
set falling {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFLQN(x\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    if {[regexp {^u_(core|rx)_occ[./]} [$inst getName]]} continue
    lappend falling $inst
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
if {![llength $falling]} { puts "scan_eco_report: FAIL: no plain falling-edge flop outside the OCCs"; exit 1 }

# ROOM IN THE ROW
# The scan twin is five sites wider. Fill and decap cells count as free room, since the ECO takes
# them out and puts fill back afterwards.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach y [dict keys $row_cells] { dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]] }
proc room {inst} {
  set box [$inst getBBox]
  set cells [dict get $::row_cells [$box yMin]]
  set core [[ord::get_db_block] getCoreArea]
  set left [expr {[$box xMin] - [$core xMin]}]
  set right [expr {[$core xMax] - [$box xMax]}]
  foreach cell $cells {
    lassign $cell x1 x2 name
    if {$name eq [$inst getName]} continue
    if {$x2 <= [$box xMin]} { set left [expr {min($left, [$box xMin] - $x2)}] }
    if {$x1 >= [$box xMax]} { set right [expr {min($right, $x1 - [$box xMax])}] }
    if {$x1 < [$box xMax] && $x2 > [$box xMin]} { set left 0; set right 0 }
  }
  list [expr {$left / $::site_width}] [expr {$right / $::site_width}]
}

# SCAN ENABLE LEAVES AND CHAINS OF THE RX DOMAIN
set rx_scan {}
foreach inst $scan_flops {
  if {[clock_domain [[$inst findITerm CLK] getNet]] eq "u_rx_occ"} { lappend rx_scan [list $inst {*}[centre $inst]] }
}
proc nearest {x0 y0 entries} {
  set best ""
  foreach entry $entries {
    lassign $entry inst x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  list $best $best_distance
}
proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

# Chain heads: each rx_clk chain from its scan_in port to the first scan flop.
set rx_chains {}
set chains_in [open $::env(REPORT_CHAINS)]
while {[gets $chains_in line] >= 0} {
  if {[regexp {^(scan_in\[\d+\])\s+(\S+)\s+u_rx_occ\s+(\d+)} $line -> port scan_out count]} {
    lappend rx_chains [list $port $scan_out $count]
  }
}
close $chains_in
if {[llength $rx_chains] != 2} { puts "scan_eco_report: FAIL: [llength $rx_chains] rx_clk chains in the report, 2 expected"; exit 1 }
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set step 0} {$step < 16} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net $step]
      }
      set next [[$inst findITerm Y] getNet]
    }
    if {$next eq ""} break
    set net $next
  }
  error "no scan flop behind $port"
}

# FLOPS
puts $out "@@ flops"
puts $out [format "%-44s %-22s %9s %9s %-3s %5s %5s %-30s %-18s %4s %-28s %4s %8s %8s" \
  flop cell x_um y_um ori left right clock_leaf leaf_driver sinks scan_enable_leaf load setup_ps hold_ps]
set by_unit [dict create]
set in_place 0
set move_left 0
set no_room 0
foreach inst $falling {
  set name [$inst getName]
  regexp {^([^.]+)} $name -> unit
  dict incr by_unit $unit
  lassign [room $inst] left right
  if {$right >= 5} {
    incr in_place
  } elseif {$left + $right >= 5} {
    incr move_left
  } else {
    incr no_room
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  set leaf_driver [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}]
  lassign [centre $inst] x y
  lassign [nearest $x $y $rx_scan] neighbour
  set enable [[$neighbour findITerm SE] getNet]
  set pin [get_pins -of_objects [get_cells $name] -filter "name == D"]
  set setup [expr {$corner eq "slow" ? [format %.1f [get_property $pin slack_max]] : "-"}]
  set hold [expr {$corner eq "fast" ? [format %.1f [get_property $pin slack_min]] : "-"}]
  lassign [$inst getLocation] lx ly
  puts $out [format "%-44s %-22s %9s %9s %-3s %5d %5d %-30s %-18s %4d %-28s %4d %8s %8s" \
    $name [[$inst getMaster] getName] [um $lx] [um $ly] [$inst getOrient] $left $right \
    [$clock_net getName] $leaf_driver [input_loads $clock_net] [$enable getName] [input_loads $enable] $setup $hold]
}
puts $out "@@ units"
dict for {unit count} $by_unit { puts $out "$unit $count" }
puts $out "@@ room"
puts $out "[llength $falling] flops: $in_place with five free sites to the right, $move_left with five on both sides together, $no_room with fewer"

# RX CHAINS
puts $out "@@ chains"
foreach chain $rx_chains {
  lassign $chain port scan_out count
  lassign [chain_head $port] head net steps
  lassign [centre $head] x y
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  puts $out "$port $scan_out $count flops, head [$head getName] at [um $x] [um $y], scan_in pin at\
    [um [$pin_box xMin]] [um [$pin_box yMin]], [expr {$steps}] buffers, scan_in net [$net getName] with [input_loads $net] loads"
}

# SCAN ENABLE TREE
puts $out "@@ scan_enable"
set enable_port [[$block findBTerm scan_en] getNet]
set leaves [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  dict incr leaves [$net getName]
}
set loads [lsort -integer [dict values $leaves]]
puts $out "[dict size $leaves] scan enable leaves, loads [lindex $loads 0] to [lindex $loads end], median [lindex $loads [expr {[llength $loads] / 2}]]"

# UNREACHED FAULTS (ESTIMATE)
# Combinational cells between a plain flop and the chains: the cone of its data pin back to scan
# flops, ports or macros, and the cells it feeds up to them. Their faults need the plain flop to be
# set or observed through a functional cycle, which chain loads alone cannot give.
proc stops {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}
set fan_in [dict create]
set fan_out [dict create]
foreach inst $falling {
  set queue [list [[$inst findITerm D] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[stops $source] || [dict exists $fan_in [$source getName]]} continue
    dict set fan_in [$source getName] 1
    foreach iterm [$source getITerms] { if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] } }
  }
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[stops $load] || [dict exists $fan_out [$load getName]]} continue
      dict set fan_out [$load getName] 1
      foreach output [$load getITerms] { if {[$output isOutputSignal]} { lappend queue [$output getNet] } }
    }
  }
}
puts $out "@@ unreached"
puts $out "estimate: [dict size $fan_in] cells in the data cones of the plain flops, [dict size $fan_out] cells in their output cones up to the next register, macro or port"
close $out
puts "scan_eco_report: done"
