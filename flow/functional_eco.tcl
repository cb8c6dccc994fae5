source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HOOKS_DIR)/report_timing.tcl

# START DATABASE
# The released final layout is read from its own build, so the released results stay as they are.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set hold_margin $::env(ECO_HOLD_MARGIN)

# MODES
set ::clock_tree_built 1
read_sdc -mode func $::env(MODE_SDC_FUNC)
foreach mode {shift capture} {
  read_sdc -mode $mode $::env(MODE_SDC_[string toupper $mode])
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func
set scenes {slow fast shift_slow shift_fast capture_slow capture_fast}

set eco_label "Functional ECO"
set eco_step 5_4_functional_eco
source $::env(HOOKS_DIR)/eco_routing.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes functional_eco_before $scenes

# STATE BEFORE THE CHANGE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NEW CELLS
# The cone edits come from the synthesized netlist of the changed RTL (scripts/eco_cones.py). A net is
# either new, the net at a pin of the layout, a port's net or a tie cell's output.
source $::env(ECO_EDITS)

proc edit_net {kind name {pin ""}} {
  set block [ord::get_db_block]
  switch $kind {
    new - tie {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name in the layout" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "no pin $pin on $name" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
    }
  }
  if {$net eq "NULL"} { error "no net for $kind $name $pin" }
  return $net
}

set new_insts {}
foreach register $eco_registers {
  lassign $register name master_name
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
    error "no scan twin for $master_name"
  }
  set master [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
  lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

# The changed registers lose their old next-state nets, whose cones are swept below.
set old_nets {}
foreach register $eco_changed {
  set iterm [[$block findInst $register] findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
foreach connection $eco_connections {
  lassign $connection name pin kind reference reference_pin
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $name" }
  set net [edit_net $kind $reference $reference_pin]
  if {[$iterm getNet] ne $net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
}

# DEAD LOGIC
# Gates that now drive nothing are removed, back from the old next-state nets.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set busy 1 }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs { odb::dbNet_destroy $output }
  lappend queue {*}$inputs
}
puts "Functional ECO: [llength $new_insts] cells added, [llength $removed] cells removed"

# PLACEMENT OF THE NEW CELLS
# An input of a new cell sees the driver of its net and an output the loads. A released net that
# reaches more than 16 loads through its buffers (a reset, say) is left out, since its driver can lie
# anywhere and the cell takes its nearest buffered copy afterwards. Each cell then goes to the
# median of those pins, which gives the shortest total wire for one cell, in turns until the new
# cells settle, and is legalized with every other cell locked.
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_points {net inputs} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$inputs ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getPlacementStatus] eq "NONE"} continue
    lappend points [centre_of [[$iterm getInst] getBBox]]
  }
  foreach bterm [$net getBTerms] {
    set direction [$bterm getIoType]
    if {$inputs ? $direction ne "OUTPUT" : $direction ne "INPUT"} continue
    foreach bpin [$bterm getBPins] { lappend points [centre_of [$bpin getBBox]] }
  }
  return $points
}

proc neighbour_median {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      if {[wide_net $net]} continue
      lappend points {*}[net_points $net 0]
    } elseif {[$iterm isOutputSignal]} {
      lappend points {*}[net_points $net 1]
    }
  }
  if {![llength $points]} { return {} }
  set middle [expr {[llength $points] / 2}]
  list [lindex [lsort -integer [lmap point $points { lindex $point 0 }]] $middle] \
       [lindex [lsort -integer [lmap point $points { lindex $point 1 }]] $middle]
}

proc place_new {insts passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $insts {
      set centre [neighbour_median $inst]
      if {![llength $centre]} continue
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# NEAREST TAP
# Where a released net fans out through buffers, an input of a new cell moves to the buffered copy
# whose driver lies nearest, so the new wire starts close by. Only non-inverting buffers are
# followed, and no hold delay cell, whose delay the new path does not need.
proc buffer_taps {net} {
  set taps [list $net]
  for {set index 0} {$index < [llength $taps]} {incr index} {
    foreach iterm [[lindex $taps $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $taps} { lappend taps $output }
    }
  }
  return $taps
}

proc wide_net {net} {
  global wide_nets
  set key [$net getName]
  if {![info exists wide_nets($key)]} {
    set driver [$net getFirstOutput]
    set loads 0
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] ne "NONE"} {
      foreach tap [buffer_taps $net] {
        foreach iterm [$tap getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      }
    }
    set wide_nets($key) [expr {$loads > 16}]
  }
  return $wide_nets($key)
}

proc retap {insts} {
  set moves 0
  foreach inst $insts {
    lassign [centre_of [$inst getBBox]] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$driver getInst] in $insts} continue
      set best $net
      set best_distance ""
      foreach tap [buffer_taps $net] {
        set source [$tap getFirstOutput]
        if {$source eq "NULL"} continue
        lassign [centre_of [[$source getInst] getBBox]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $tap
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moves
      }
    }
  }
  return $moves
}

place_new $new_insts 16
set taps [retap $new_insts]
puts "Functional ECO: $taps inputs moved to a nearer buffered copy of their net"
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} { error "no placement for [$inst getName]" }
  set wanted([$inst getName]) [$inst getLocation]
}
detailed_placement
set shift_um 0.0
foreach inst $new_insts {
  lassign $wanted([$inst getName]) x y
  lassign [$inst getLocation] x1 y1
  set shift_um [expr {max($shift_um, (abs($x1 - $x) + abs($y1 - $y)) / double($dbu))}]
}
puts [format "Functional ECO: legalization moved new cells by up to %.1f um" $shift_um]

# SCAN
# Both new flops go into one chain of the core domain, ahead of one of its flops near the first of
# them. Each takes the clock and scan enable leaves of the core-domain flop nearest to itself.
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
set new_flops [lmap inst $new_insts { if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst }]
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || $inst in $new_flops} continue
  if {[clock_domain [[$inst findITerm CLK] getNet]] ne "u_core_occ"} continue
  lappend core_flops [list $inst {*}[centre_of [$inst getBBox]]]
}
proc nearest_flop {flop core_flops} {
  lassign [centre_of [$flop getBBox]] x0 y0
  set best ""
  foreach entry $core_flops {
    lassign $entry inst x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no scan flop of the core domain found" }
  return $best
}
# The chains keep their lengths from the release's chain report. The successor is the flop nearest
# to the first new flop among those in the shortest chains of the core domain, so the longest chain
# grows as little as it can.
proc chain_port {flop} {
  set inst $flop
  for {set steps 0} {$steps < 100000} {incr steps} {
    set net [[$inst findITerm [expr {[string match SDF* [[$inst getMaster] getName]] ? "SI" : "A"}]] getNet]
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set inst [[$net getFirstOutput] getInst]
  }
  error "no scan port behind [$flop getName]"
}
set chain_lengths [dict create]
set chains_in [open $::env(ECO_START_CHAINS)]
while {[gets $chains_in line] >= 0} {
  if {[regexp {^(scan_in\S*)\s+\S+\s+u_core_occ\s+(\d+)} $line -> port count]} { dict set chain_lengths $port $count }
}
close $chains_in
set shortest [tcl::mathfunc::min {*}[dict values $chain_lengths]]
lassign [centre_of [[lindex $new_flops 0] getBBox]] x0 y0
set by_distance [lsort -integer -index 1 [lmap entry $core_flops {
  lassign $entry inst x y
  list $inst [expr {abs($x - $x0) + abs($y - $y0)}]
}]]
set successor ""
foreach entry [lrange $by_distance 0 199] {
  set port [chain_port [lindex $entry 0]]
  if {[dict exists $chain_lengths $port] && [dict get $chain_lengths $port] == $shortest} {
    set successor [lindex $entry 0]
    set chain_port $port
    break
  }
}
if {$successor eq ""} { error "no flop of a shortest core chain near the new flops" }

set scan_net [[$successor findITerm SI] getNet]
[$successor findITerm SI] disconnect
foreach flop $new_flops {
  set neighbour [nearest_flop $flop $core_flops]
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  puts "Functional ECO: [$flop getName] takes the clock and scan enable leaves of [$neighbour getName]"
  set scan_net [[$flop findITerm QN] getNet]
}
[$successor findITerm SI] connect $scan_net
if {[chain_port $successor] ne $chain_port} { error "the new flops left the chain of $chain_port" }
puts "Functional ECO: [llength $new_flops] scan flops ahead of [$successor getName] in the chain of $chain_port"
set chains_in [open $::env(ECO_START_CHAINS)]
set chains_out [open $::env(REPORTS_DIR)/scan_chains.txt w]
while {[gets $chains_in line] >= 0} {
  if {[regexp {^(\S+)(\s+\S+\s+\S+\s+)(\d+)(.*)$} $line -> port middle count rest] && $port eq $chain_port} {
    set line "$port$middle[expr {$count + [llength $new_flops]}]$rest"
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out

# REPAIR OF SLEW AND LOAD
# Cells of the released layout keep their size, so buffers and sizes change only on the new side.
set released [lmap inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} continue
  set inst
}]
foreach inst $released { $inst setDoNotTouch 1 }
repair_design
detailed_placement

set routed [route_changes $cells_before $pins_before]
puts "Functional ECO: $routed nets routed in the first round"

# TIMING REPAIR ON THE ROUTED CHANGE
# Setup and hold are judged on extracted wires in all three modes, slew and load at the slow corner.
# Another round starts, up to three, while the change leaves a slew or load miss or less than the
# ECO's margins, so that new loads on released nets are buffered off.
set setup_margin $::env(ECO_SETUP_MARGIN)
lassign [misses] setup hold electrical
for {set round 2} {$round <= 4} {incr round} {
  puts [format "Functional ECO: before round %d, worst setup %.1f ps, worst hold %.1f ps, %d slew or load misses" \
    $round $setup $hold $electrical]
  if {$setup >= $setup_margin && $hold >= $hold_margin && !$electrical} break
  lassign [layout_state] cells_round pins_round
  global_route -start_incremental
  # The slew of a new wire is known only once it is routed, so slew and load are repaired on the
  # extracted wires, with a tenth in hand for the next route.
  repair_design -slew_margin 10 -cap_margin 10
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  }
  detailed_placement
  set routed [route_changes $cells_round $pins_round]
  puts "Functional ECO: $routed nets routed in round $round"
  lassign [misses] setup hold electrical
}
foreach inst $released {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# CHANGE AGAINST THE RELEASE
set added_cells 0
set moved_cells 0
set out [open $::env(REPORTS_DIR)/functional_eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts $out "added $name [[$inst getMaster] getName]"
    incr added_cells
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    puts $out "moved $name [[$inst getMaster] getName]"
    incr moved_cells
  }
}
foreach cell $removed { puts $out "removed [join $cell]" }
close $out
puts "Functional ECO: $added_cells cells added, [llength $removed] removed, $moved_cells moved or resized,\
  [array size rerouted_nets] nets routed again"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes functional_eco $scenes
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Functional ECO: $electrical slew or load misses at the end"
if {$electrical} {
  report_check_types -max_slew -max_capacitance -violators
  error "the ECO leaves $electrical slew or load misses"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
