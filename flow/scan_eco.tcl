source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HOOKS_DIR)/report_timing.tcl

# START DATABASE
# The final layout of the 1.4 logic is read from its own build, which this stage never writes.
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

set eco_label "Scan ECO"
set eco_step 5_4_scan_eco
source $::env(HOOKS_DIR)/eco_routing.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes scan_eco_before $scenes

# SLEW AND LOAD MISSES OF THE START LAYOUT
# The routed round of the flow does not repair slew, so a hold cell that it added can still miss
# the limit on its routed wire (two on macro address pins in the first 1.4 layout). Those nets are
# left to the repair below, which may buffer them but resizes no cell of the start layout.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set start_miss_nets [dict create]
foreach line [split $violators \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins $pin_name]
  if {$pin eq ""} { error "slew or load miss at $pin_name, which names no pin" }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL"} { error "no net at $pin_name" }
  dict set start_miss_nets [$net getName] 1
}
set start_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$start_misses && ![dict size $start_miss_nets]} { error "$start_misses slew or load misses, none read from the report" }
puts "Scan ECO: $start_misses slew or load misses in the start layout, on [dict size $start_miss_nets] nets left to repair"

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

# ROOM IN EACH ROW
# Free sites to the left and right of a cell, with the fill already taken out.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
proc room {inst} {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - [$::core xMin]}]
  set right [expr {[$::core xMax] - [$box xMax]}]
  foreach cell [dict get $::row_cells [$box yMin]] {
    lassign $cell x1 x2 name
    if {$name eq [$inst getName]} continue
    if {$x2 <= [$box xMin]} { set left [expr {min($left, [$box xMin] - $x2)}] }
    if {$x1 >= [$box xMax]} { set right [expr {min($right, $x1 - [$box xMax])}] }
  }
  list [expr {$left / $::site_width}] [expr {$right / $::site_width}]
}

# SCAN TWINS
# Each plain falling-edge flop outside the OCCs becomes the SDFL of its size and Vt, under its own
# name and on its own nets. The twin is five sites wider: it keeps the flop's origin where the room
# lies to the right, moves left by the sites missing there where the room on both sides suffices,
# and is otherwise left to the legalizer with every other cell locked.
set twins {}
set kept 0
set shifted 0
set legalized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFLQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
  set name [$inst getName]
  if {[regexp {^u_(core|rx)_occ[./]} $name]} continue
  set scan_master [$db findMaster SDFL${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

  set extra [expr {([$scan_master getWidth] - [[$inst getMaster] getWidth]) / $site_width}]
  lassign [room $inst] left right
  lassign [$inst getLocation] x y
  if {$right >= $extra} {
    incr kept
  } elseif {$left + $right >= $extra} {
    set x [expr {$x - ($extra - $right) * $site_width}]
    incr shifted
  } else {
    incr legalized
  }
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  $twin setOrient $orientation
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lappend twins $twin
  dict set row_cells $y [lmap cell [dict get $row_cells $y] {
    if {[lindex $cell 2] ne $name} { set cell } else { list $x [expr {$x + [$scan_master getWidth]}] $name }
  }]
}
if {![llength $twins]} { error "no plain falling-edge flop to swap" }
puts "Scan ECO: [llength $twins] falling-edge flops swapped to their scan twins: $kept in place,\
  $shifted moved left into the room beside them, $legalized left to the legalizer"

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
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach twin $twins {
  if {[clock_domain [[$twin findITerm CLK] getNet]] ne "u_rx_occ"} {
    error "[$twin getName] is not clocked from the rx_clk OCC"
  }
}

# SCAN ENABLE
# The twins of each scan enable leaf hang on a branch buffer of their own, driven from the leaf of the
# nearest rx_clk scan flop and placed among them. A twin shifts at the falling edge of scan_clk, where
# scan_en may change, so its SE pin needs hold delay that the rising-edge flops on the leaf do not:
# on the branch that delay stays with the twins, and the leaf gains one load.
set rx_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_domain [[$inst findITerm CLK] getNet]] eq "u_rx_occ"} { lappend rx_flops [list $inst {*}[centre $inst]] }
}
set branch_master [$db findMaster BUFx4f_ASAP7_75t_L]
set enable_groups [dict create]
foreach twin $twins {
  lassign [centre $twin] x0 y0
  set best ""
  foreach entry $rx_flops {
    lassign $entry inst x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  dict lappend enable_groups [[[$best findITerm SE] getNet] getName] $twin
}
set branches {}
set index 0
dict for {leaf group} $enable_groups {
  set net [odb::dbNet_create $block scan_enable_twins_$index]
  set branch [odb::dbInst_create $block $branch_master scan_enable_branch_$index]
  [$branch findITerm A] connect [$block findNet $leaf]
  [$branch findITerm Y] connect $net
  set xs [lsort -integer [lmap twin $group { lindex [centre $twin] 0 }]]
  set ys [lsort -integer [lmap twin $group { lindex [centre $twin] 1 }]]
  set middle [expr {[llength $group] / 2}]
  $branch setLocation [lindex $xs $middle] [lindex $ys $middle]
  $branch setPlacementStatus PLACED
  foreach twin $group { [$twin findITerm SE] connect $net }
  lappend branches $branch
  puts "Scan ECO: scan enable branch $index from leaf $leaf takes [llength $group] twins"
  incr index
}

# CHAINS
# The twins go to the heads of the two rx_clk chains, so that no falling-edge flop follows a rising-edge
# one: each chain shifts at the falling edge through its twins and then at the rising edge through
# the rest. The downstream lanes and write pointer copies form one group and the upstream ones the
# other; each group goes to the chain that gives the shorter path from the chain's scan input, through
# the group, to its old head. Inside a group the order is the nearest neighbour from the scan input,
# improved by exchanges of two links while the path gets shorter.
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set step 0} {$step < 16} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net]
      }
      set next [[$inst findITerm Y] getNet]
    }
    if {$next eq ""} break
    set net $next
  }
  error "no scan flop behind $port"
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc path_length {points} {
  set length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    incr length [distance [lindex $points [expr {$index - 1}]] [lindex $points $index]]
  }
  return $length
}
proc order_group {start end flops} {
  set left $flops
  set order {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set d [distance $here [centre [lindex $left $index]]]
      if {$best_distance eq "" || $d < $best_distance} { set best $index; set best_distance $d }
    }
    set flop [lindex $left $best]
    lappend order $flop
    set here [centre $flop]
    set left [lreplace $left $best $best]
  }
  set points [list $start {*}[lmap flop $order { centre $flop }] $end]
  set better 1
  while {$better} {
    set better 0
    for {set i 1} {$i < [llength $points] - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $points] - 1} {incr j} {
        set before [expr {[distance [lindex $points [expr {$i - 1}]] [lindex $points $i]] +
                          [distance [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
        set after [expr {[distance [lindex $points [expr {$i - 1}]] [lindex $points $j]] +
                         [distance [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
        if {$after < $before} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
          set better 1
        }
      }
    }
  }
  list $order [path_length $points]
}

set rx_chains {}
set chains_in [open $::env(ECO_START_CHAINS)]
while {[gets $chains_in line] >= 0} {
  if {[regexp {^(scan_in\[\d+\])\s+\S+\s+u_rx_occ\s+\d+} $line -> port]} { lappend rx_chains $port }
}
close $chains_in
if {[llength $rx_chains] != 2} { error "[llength $rx_chains] rx_clk chains in the chain report, 2 expected" }
set groups [dict create]
foreach twin $twins {
  if {![regexp {^u_(dn|up)_} [$twin getName] -> direction]} { error "[$twin getName] belongs to no direction" }
  dict lappend groups $direction $twin
}
set ends [dict create]
foreach port $rx_chains {
  lassign [chain_head $port] head feed
  set driver [$feed getFirstOutput]
  set start [expr {$driver eq "NULL" ? [centre $head] : [centre [$driver getInst]]}]
  dict set ends $port [list $head $feed $start [centre $head]]
}
lassign $rx_chains first second
set plans {}
foreach assignment [list [list dn $first up $second] [list dn $second up $first]] {
  set total 0
  set plan {}
  foreach {direction port} $assignment {
    lassign [dict get $ends $port] head feed start end
    lassign [order_group $start $end [dict get $groups $direction]] order length
    incr total $length
    lappend plan [list $port $order $length]
  }
  lappend plans [list $total $plan]
}
set plan [lindex [lsort -integer -index 0 $plans] 0 1]
set added [dict create]
foreach entry $plan {
  lassign $entry port order length
  lassign [dict get $ends $port] head feed
  [$head findITerm SI] disconnect
  set net $feed
  foreach twin $order {
    [$twin findITerm SI] connect $net
    set net [[$twin findITerm QN] getNet]
  }
  [$head findITerm SI] connect $net
  dict set added $port [llength $order]
  puts [format "Scan ECO: %d twins ahead of %s in the chain of %s, path %.1f um" [llength $order] \
    [$head getName] $port [expr {$length / double($dbu)}]]
}
set chains_in [open $::env(ECO_START_CHAINS)]
set chains_out [open $::env(REPORTS_DIR)/scan_chains.txt w]
while {[gets $chains_in line] >= 0} {
  if {[regexp {^(\S+)(\s+\S+\s+\S+\s+)(\d+)(.*)$} $line -> port middle count rest] && [dict exists $added $port]} {
    set line "$port$middle[expr {$count + [dict get $added $port]}]$rest"
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out

# LEGALIZATION
foreach twin $twins { set wanted([$twin getName]) [$twin getLocation] }
detailed_placement
foreach branch $branches {
  if {[$branch getPlacementStatus] eq "NONE"} { error "no placement for [$branch getName]" }
}
set moved 0
set shift_um 0.0
foreach twin $twins {
  lassign $wanted([$twin getName]) x y
  lassign [$twin getLocation] x1 y1
  set distance [expr {(abs($x1 - $x) + abs($y1 - $y)) / double($dbu)}]
  if {$distance > 0} { incr moved }
  set shift_um [expr {max($shift_um, $distance)}]
}
puts [format "Scan ECO: legalization moved %d twins by up to %.2f um" $moved $shift_um]

# REPAIR OF SLEW AND LOAD
# Cells of the released layout, the twins included, keep their size, and released nets whose pins
# the change left alone get no buffer: repair may only work on the nets that the change touched.
# Left free, hold repair put a 109 ps delay cell on the scan enable trunk for the twins' SE pins
# (run r24a), which also feeds the OCCs' scan enable synchronizers and took their bound in shift
# mode from +108.8 to +1.6 ps at SS; on a leaf it delays only that leaf's scan flops.
set released [lmap inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} continue
  set inst
}]
foreach inst $released { $inst setDoNotTouch 1 }
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![dict exists $pins_before [$net getName]]} continue
  if {[dict get $pins_before [$net getName]] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} continue
  if {[dict exists $start_miss_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "Scan ECO: [llength $held_nets] released nets held from repair"
repair_design
detailed_placement

set routed [route_changes $cells_before $pins_before]
puts "Scan ECO: $routed nets routed in the first round"

# TIMING REPAIR ON THE ROUTED CHANGE
# As for the functional ECO of release 1.1: up to three more rounds while a slew or load miss or a
# slack under the margins remains.
set setup_margin $::env(ECO_SETUP_MARGIN)
lassign [misses] setup hold electrical
for {set round 2} {$round <= 4} {incr round} {
  puts [format "Scan ECO: before round %d, worst setup %.1f ps, worst hold %.1f ps, %d slew or load misses" \
    $round $setup $hold $electrical]
  if {$setup >= $setup_margin && $hold >= $hold_margin && !$electrical} break
  lassign [layout_state] cells_round pins_round
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  }
  detailed_placement
  set routed [route_changes $cells_round $pins_round]
  puts "Scan ECO: $routed nets routed in round $round"
  lassign [misses] setup hold electrical
}
foreach inst $released {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach net $held_nets { $net setDoNotTouch 0 }

# CHANGE AGAINST THE START LAYOUT
set counts [dict create added 0 swapped 0 moved 0 resized 0]
set out [open $::env(REPORTS_DIR)/scan_eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    puts $out "added $name $master"
    dict incr counts added
    continue
  }
  lassign [dict get $cells_before $name] old_master x y
  if {$old_master ne $master && [string match DFFLQN* $old_master]} {
    puts $out "swapped $name $master"
    dict incr counts swapped
  } elseif {$old_master ne $master} {
    puts $out "resized $name $master"
    dict incr counts resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    puts $out "moved $name $master"
    dict incr counts moved
  }
}
close $out
puts "Scan ECO: [dict get $counts swapped] flops swapped, [dict get $counts added] cells added,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, [array size rerouted_nets] nets routed again"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes scan_eco $scenes
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Scan ECO: $electrical slew or load misses at the end"
if {$electrical} {
  report_check_types -max_slew -max_capacitance -violators
  error "the ECO leaves $electrical slew or load misses"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
