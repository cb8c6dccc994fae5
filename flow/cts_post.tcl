source $::env(HOOKS_DIR)/report_timing.tcl
set block [ord::get_db_block]

# Nets below the given one, through buffers and inverters but not through clock gates, that reach
# register clock pins: the leaves of an ungated branch of the tree.
proc register_leaves {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      set drives_registers 1
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend leaves {*}[register_leaves [$out getNet]] }
      }
    }
  }
  if {$drives_registers} { lappend leaves $net }
  return $leaves
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# A macro clock pin loads 25 fF, twice a whole leaf of registers, so each macro gets a leaf buffer of
# its own. It hangs on the same parent net as the leaf buffer nearest to the pin, so the macro is
# clocked at the level of the registers around it.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set joined 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $root_name]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set parent $root
  set best_distance -1
  foreach leaf [register_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lassign [centre_of [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set parent [$input getNet]
      set best_distance $distance
    }
  }
  set name "clkbuf_macro_$joined"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "clknet_macro_$joined"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr joined
}
global_connect
detailed_placement
puts "Clock tree: $joined macro clock pins driven from the register tree"

# SCAN CLOCK
# The port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again here. The scan clock script also reads the shift mode.
set ::clock_tree_built 1
read_sdc -mode func $::env(MODE_SDC_FUNC)
source $::env(HOOKS_DIR)/scan_clock.tcl
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

# TIMING REPAIR AFTER THE TREE
# In shift mode scan_clk clocks both trees through their OCCs, so paths between the domains, which
# are false for hold in functional mode, get a hold check. Both modes are loaded, so the repair
# holds the margin in each.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# SHIFT MODE HOLD
# find_timing_paths gives one path per path group, so the worst is taken over them.
set shift_hold ""
foreach path [find_timing_paths -path_delay min -scenes shift_fast -group_path_count 1] {
  set slack [get_property $path slack]
  if {$shift_hold eq "" || $slack < $shift_hold} { set shift_hold $slack }
}
if {$shift_hold eq ""} { error "no hold check in shift mode" }
puts "Clock tree: worst hold in shift mode $shift_hold"
if {$shift_hold < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  estimate_parasitics -placement
}

report_stage_timing cts
set clock_file $::env(REPORTS_DIR)/cts_clocks.rpt
report_clock_latency -corner slow > $clock_file
report_clock_skew -setup -corner slow >> $clock_file
report_clock_skew -hold -corner fast >> $clock_file
