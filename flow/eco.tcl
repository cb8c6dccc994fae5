source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HOOKS_DIR)/report_timing.tcl
source $::env(HOOKS_DIR)/clock_balance.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)

# MODES
# The layout is timed in all three modes on the extracted wires. The routing stages see only the
# functional constraints, so hold in shift and capture mode is first checked here.
set ::clock_tree_built 1
read_sdc -mode func $::env(MODE_SDC_FUNC)

# The spans of the trees are read with the functional constraints alone, before the other modes.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set middles [tree_middles]

foreach mode {shift capture} {
  read_sdc -mode $mode $::env(MODE_SDC_[string toupper $mode])
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func
set scenes {slow fast shift_slow shift_fast capture_slow capture_fast}

# Worst slack over the given scenes, taken over the one path that each path group gives.
proc worst_slack {delay scenes} {
  set worst ""
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} { error "no $delay path in $scenes" }
  return $worst
}

proc report_modes {stage scenes} {
  foreach mode {func shift capture} { report_stage_timing $stage $mode }
  puts [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps" $stage \
    [worst_slack max $scenes] [worst_slack min $scenes]]
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes eco_before $scenes
set hold_before [worst_slack min $scenes]

# CHANGES
# Cells that stand now keep their place, and only new and resized cells are placed. Every net whose
# pins changed, or that meets a new, resized or moved cell, loses its wires and is routed again.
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
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# SCAN CLOCK BALANCE
# The delay lines of the scan clock were set on wires estimated from the placement. On extracted wires
# the shorter branch and the earlier tree in shift mode gain or lose whole buffers until each is
# within half a buffer of the other.
proc balance_step {late_line early_line early_loads late_loads} {
  if {![shorten_line $late_line $late_loads]} { lengthen_line $early_line $early_loads }
}
set step [line_step scan_clock_u_core_occ_delay]
foreach line {scan_clock_u_rx_occ_delay scan_clock_u_core_occ_tree_delay scan_clock_u_rx_occ_tree_delay} {
  if {$step eq ""} { set step [line_step $line] }
}
if {$step eq ""} { error "no delay line of the scan clock found" }
set difference [expr {[gate_arrival u_core_occ] - [gate_arrival u_rx_occ]}]
set early [expr {$difference < 0 ? "u_core_occ" : "u_rx_occ"}]
set late [expr {$difference < 0 ? "u_rx_occ" : "u_core_occ"}]
set branch_moves [expr {int(round(abs($difference) / $step))}]
for {set move 0} {$move < $branch_moves} {incr move} {
  balance_step scan_clock_${late}_delay scan_clock_${early}_delay [branch_loads $early] [branch_loads $late]
}
set tree_difference [expr {[shift_middle u_core_occ $middles] - [shift_middle u_rx_occ $middles]}]
set early [expr {$tree_difference < 0 ? "u_core_occ" : "u_rx_occ"}]
set late [expr {$tree_difference < 0 ? "u_rx_occ" : "u_core_occ"}]
set tree_moves [expr {int(round(abs($tree_difference) / $step))}]
for {set move 0} {$move < $tree_moves} {incr move} {
  balance_step scan_clock_${late}_tree_delay scan_clock_${early}_tree_delay [tree_loads $early] [tree_loads $late]
}
puts [format "ECO: scan clock branches %.1f ps apart, %d buffer moves; trees %.1f ps apart in shift mode, %d buffer moves (%.1f ps a buffer)" \
  $difference $branch_moves $tree_difference $tree_moves $step]

# PORT BUFFERS AND HOLD
source $::env(HOOKS_DIR)/port_buffers.tcl
if {$hold_before < $hold_margin || $branch_moves || $tree_moves} {
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
}

foreach inst $locked {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
  set master [lindex [dict get $cells_before [$inst getName]] 0]
  if {[[$inst getMaster] getName] ne $master} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    set touched($name) 1
    incr changed_cells
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[info exists touched([[$iterm getInst] getName])]} { set dirty 1 }
  }
  if {!$dirty} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "ECO: $changed_cells cells new, resized or moved, $rerouted nets routed again"

global_route -end_incremental
if {$rerouted} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_modes eco $scenes
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
