set block [ord::get_db_block]

# Nets below the given one, through buffers and inverters, that reach register clock pins.
proc gate_parent_leaves {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      set drives_registers 1
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[gate_parent_leaves [$out getNet]]
        }
      }
    }
  }
  if {$drives_registers} { lappend leaves $net }
  return $leaves
}

# MACRO CLOCK GATES ON THE REGISTER TREE
# Each gate hangs on the parent net of the leaf buffer nearest to it, as a leaf buffer of its own.
# As ICGx2 it took 72 ps at SS into the 25 fF of a macro clock pin, with a 102 ps edge, and clocked
# the macros up to 49 ps after the registers (core_clk skew 81 ps in r12c), so it becomes ICGx5,
# about 40 ps there, a leaf buffer's delay.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set joined 0
foreach entry $::macro_clock_gates {
  lassign $entry inst_name root_name
  set gate [$block findInst $inst_name]
  set root [$block findNet $root_name]
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set parent $root
  set best_distance -1
  foreach leaf [gate_parent_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $gate_x) +
                        abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $gate_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set parent [$input getNet]
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect $parent
  $gate swapMaster $gate_master
  incr joined
}
puts "Clock tree: $joined macro clock gates driven from the register tree"

source $::env(RELEASE_HOOKS)/scan_order.tcl

source $::env(HOOKS_DIR)/cts_post.tcl
