set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Instances whose clock pin sits on a net at or below the named OCC's output, traced through
# buffers, inverters and clock gates.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend sinks $iterm
    } elseif {[string match ICG* [$master getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} { lappend sinks {*}[clock_sinks $gated] }
    } elseif {[$master isSequential]} {
      lappend sinks $iterm
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$out getNet]] }
      }
    }
  }
  return $sinks
}

proc occ_output_net {occ} {
  set inst [[ord::get_db_block] findInst $occ.u_clock_or.u_cell]
  if {$inst eq "NULL"} { error "no clock join cell in $occ" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers
# around them. Their clock pins leave the net now and join the register tree once it stands.
set ::macro_clock_pins {}
foreach occ {u_core_occ u_rx_occ} {
  foreach iterm [clock_sinks [occ_output_net $occ]] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"

# CORE OCC AT THE CENTRE OF ITS SINKS
# The core OCC is the root of the core tree, so it moves to the mean place of the core registers;
# the receive OCC stays where placement put it, beside the rx_clk pin.
set x_sum 0
set y_sum 0
set count 0
foreach iterm [clock_sinks [occ_output_net u_core_occ]] {
  set box [[$iterm getInst] getBBox]
  incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  incr count
}
set centre_x [expr {$x_sum / $count}]
set centre_y [expr {$y_sum / $count}]
foreach inst [$block getInsts] {
  if {![string match u_core_occ.* [$inst getName]]} continue
  $inst setLocation $centre_x $centre_y
}
puts [format "Clock tree: core OCC moved to (%.1f, %.1f) um, the mean of %d sinks" \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $count]
detailed_placement
