source $::env(HOOKS_DIR)/clock_balance.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set repeater_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set inverter_master [$db findMaster INVx11_ASAP7_75t_SL]

# SCAN CLOCK NETWORK FROM THE TREE BUILDER
# The tree builder balances scan_clk against the trees behind both OCCs, so it delays the branch to
# the receive OCC by the difference between the trees. Its buffers on scan_clk come out, and the
# branches are built again so that scan_clk reaches both OCCs at the same time.
set port_net [[$block findBTerm scan_clk] getNet]
set pending [list $port_net]
set old_buffers {}
set sinks [dict create u_core_occ {} u_rx_occ {}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [output_net $inst]
    } elseif {[regexp {^(u_(core|rx)_occ)[./]} [$inst getName] -> occ]} {
      dict lappend sinks $occ $iterm
    } else {
      error "scan_clk reaches [$inst getName] outside the OCCs"
    }
  }
}
foreach inst $old_buffers {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
foreach occ {u_core_occ u_rx_occ} {
  if {![llength [dict get $sinks $occ]]} { error "scan_clk reaches nothing in $occ" }
  foreach iterm [dict get $sinks $occ] { $iterm disconnect }
}

# BRANCHES
# A root buffer at the pin drives one branch to each OCC. A buffer costs about as much delay as 80 um
# of clock wire, so each branch gets repeaters at most 80 um apart on the straight line to its OCC, and
# its last segment drives the OCC's scan clock gate and registers. An inverter has about half the
# delay of a buffer, so a branch with an even number of repeaters takes inverters.
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
lassign [centre_of $pin_box] pin_x pin_y
set root [place_clock_cell $repeater_master scan_clock_root $pin_x [$core yMin] $port_net]
set segment_limit [expr {80 * $dbu}]
foreach occ {u_core_occ u_rx_occ} {
  lassign [centre_of [[$block findInst $occ.u_scan_gate.u_cell] getBBox]] gate_x gate_y
  set length [expr {abs($gate_x - $pin_x) + abs($gate_y - [$core yMin])}]
  set segments [expr {max(1, int(ceil(double($length) / $segment_limit)))}]
  set master [expr {$segments % 2 ? $inverter_master : $repeater_master}]
  set net [output_net $root]
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$pin_x + ($gate_x - $pin_x) * $index / $segments}]
    set y [expr {[$core yMin] + ($gate_y - [$core yMin]) * $index / $segments}]
    set net [output_net [place_clock_cell $master scan_clock_${occ}_$index $x $y $net]]
  }
  foreach iterm [dict get $sinks $occ] { $iterm connect $net }
}
set_dont_touch [get_cells scan_clock_*]
estimate_parasitics -placement

# DELAY ON THE SHORTER BRANCH
# Delay buffers go in ahead of the OCC of the earlier branch for as long as each brings the arrivals
# at the two clock gates closer.
set added 0
while {1} {
  set core_arrival [gate_arrival u_core_occ]
  set rx_arrival [gate_arrival u_rx_occ]
  set early [expr {$core_arrival < $rx_arrival ? "u_core_occ" : "u_rx_occ"}]
  lengthen_line scan_clock_${early}_delay [branch_loads $early]
  estimate_parasitics -placement
  if {abs([gate_arrival u_core_occ] - [gate_arrival u_rx_occ]) >= abs($core_arrival - $rx_arrival)} {
    shorten_line scan_clock_${early}_delay [branch_loads $early]
    break
  }
  incr added
}
detailed_placement
estimate_parasitics -placement
puts [format "Scan clock: branches reach u_core_occ at %.1f ps and u_rx_occ at %.1f ps, %d delay buffers" \
  [gate_arrival u_core_occ] [gate_arrival u_rx_occ] $added]

# TREES BEHIND THE OCCS IN SHIFT MODE
# In shift mode scan_clk clocks the registers of both trees, which form one domain. The receive tree
# is much shorter than the core tree, so the OCC whose tree is earlier gets a delay line between its
# scan clock gate and the OR cell that joins its two clocks. The functional clock does not pass that
# line, so functional and capture timing keep the shorter tree. The ECO round sets the line again on
# extracted wires.
set middles [tree_middles]
read_sdc -mode shift $::env(MODE_SDC_SHIFT)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
set padded 0
while {1} {
  set core_middle [shift_middle u_core_occ $middles]
  set rx_middle [shift_middle u_rx_occ $middles]
  set early [expr {$core_middle < $rx_middle ? "u_core_occ" : "u_rx_occ"}]
  lengthen_line scan_clock_${early}_tree_delay [tree_loads $early]
  estimate_parasitics -placement
  if {abs([shift_middle u_core_occ $middles] - [shift_middle u_rx_occ $middles]) >= abs($core_middle - $rx_middle)} {
    shorten_line scan_clock_${early}_tree_delay [tree_loads $early]
    break
  }
  incr padded
}
detailed_placement
estimate_parasitics -placement
puts [format "Scan clock: in shift mode the trees centre at %.1f ps (core) and %.1f ps (receive), %d tree delay buffers" \
  [shift_middle u_core_occ $middles] [shift_middle u_rx_occ $middles] $padded]
