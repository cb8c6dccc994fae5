# SCAN CLOCK BALANCE
# A delay line is a chain of buffers named PREFIX_N ahead of a set of loads. Arrivals are read at the
# slow corner, the latest of the scenes.

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# A new clock cell at a point pushed out of every macro and its keep-out, so that legalization moves
# it little.
proc place_clock_cell {master name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set margin [expr {2 * $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin - [$master getWidth]}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin - [$master getHeight]}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves {}
    foreach {distance to_x to_y} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
                                    [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
      if {$to_x < [$core xMin] || $to_x > [$core xMax] - [$master getWidth] ||
          $to_y < [$core yMin] || $to_y > [$core yMax] - [$master getHeight]} continue
      lappend moves [list $distance $to_x $to_y]
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# One more buffer of the line, next to the loads.
proc lengthen_line {prefix loads} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  lassign [centre_of [[[lindex $loads 0] getInst] getBBox]] x y
  set net [[lindex $loads 0] getNet]
  set cell [place_clock_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] ${prefix}_$index $x $y $net]
  move_loads $loads [output_net $cell]
  set_dont_touch [get_cells [$cell getName]]
  return $cell
}

# The buffer of the line next to the loads comes out; 0 where the line is empty.
proc shorten_line {prefix loads} {
  set net [[lindex $loads 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ${prefix}_* [[$driver getInst] getName]]} { return 0 }
  set cell [$driver getInst]
  move_loads $loads [[$cell findITerm A] getNet]
  $cell setDoNotTouch 0
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  return 1
}

# Delay of one buffer of the line, or empty where the line has none.
proc line_step {prefix} {
  set steps {}
  foreach inst [get_cells -quiet ${prefix}_*] {
    set name [get_full_name $inst]
    lappend steps [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  if {![llength $steps]} { return "" }
  return [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
}

proc gate_arrival {occ} {
  get_property [get_pins $occ.u_scan_gate.u_cell/CLK] arrival_max_rise
}

# The scan clock gate's loads: its clock gate and the OCC registers on scan_clk.
proc branch_loads {occ} {
  set gate [[ord::get_db_block] findInst $occ.u_scan_gate.u_cell]
  lmap iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# The input of the OCC's OR cell that the scan side drives, through the tree delay line if any.
proc tree_loads {occ} {
  set block [ord::get_db_block]
  set join [$block findInst $occ.u_clock_or.u_cell]
  set functional [[[$block findInst $occ.u_func_gate.u_cell] findITerm GCLK] getNet]
  foreach iterm [$join getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $functional} { return [list $iterm] }
  }
  error "no scan side input on the OR cell of $occ"
}

# Middle of the spread of each tree below its OCC output, register clock pins and macro clock pins
# alike. It is read with the functional constraints alone, in which each pin sees one clock.
proc tree_middles {} {
  set block [ord::get_db_block]
  set sinks [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set span [dict create core_clk {} rx_clk {}]
  foreach pin $sinks {
    if {[regexp {^u_(core|rx)_occ[./]} [get_full_name $pin]]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || ![dict exists $span $clocks]} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set falling [string match SDFL* $master]
    set arrival [get_property $pin [expr {$falling ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    # A falling-edge register's arrival counts from the clock's falling edge, half a period in.
    if {$falling} { set arrival [expr {$arrival - [get_property [get_clocks $clocks] period] / 2.0}] }
    dict lappend span $clocks $arrival
  }
  set middles [dict create]
  foreach {occ clock} {u_core_occ core_clk u_rx_occ rx_clk} {
    set arrivals [dict get $span $clock]
    if {![llength $arrivals]} { error "no register of $clock found behind $occ" }
    set root [get_property [get_pins $occ.u_clock_or.u_cell/Y] arrival_max_rise]
    dict set middles $occ [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0 - $root}]
  }
  return $middles
}

# Middle of a tree in shift mode: the scan_clk arrival at the OCC output plus the tree's own middle.
proc shift_middle {occ middles} {
  sta::redirect_string_begin
  report_arrival -scene shift_slow [get_pins $occ.u_clock_or.u_cell/Y]
  set text [sta::redirect_string_end]
  if {![regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no scan_clk arrival at the output of $occ in shift mode"
  }
  return [expr {$arrival + [dict get $middles $occ]}]
}
