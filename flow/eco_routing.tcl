# SLACK BY MODE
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

# HELD WIRES
# The detailed router also rips up and reroutes wires next to the new ones, whatever their status.
# While it routes the change, every routed net outside the change therefore becomes a special net
# whose shapes stand as special wires, which the router keeps as they are. Its own wire is detached
# and attached again afterwards, so that it comes back exactly as it was. Nets with a shape on the
# pin-access layers (up to free_level) over or within the halo of a new or moved cell stay free,
# since the router must reach that cell's pins.
proc hold_wires {skip free_boxes free_level} {
  set block [ord::get_db_block]
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach box $free_boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { lappend grid($bx,$by) $box }
    }
  }
  set shape [odb::new_dbShape]
  set itr [odb::new_dbWireShapeItr]
  set held {}
  set freed 0
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set items {}
    set near 0
    odb::dbWireShapeItr_begin $itr $wire
    while {[odb::dbWireShapeItr_next $itr $shape]} {
      set x1 [odb::dbShape_xMin $shape]; set y1 [odb::dbShape_yMin $shape]
      set x2 [odb::dbShape_xMax $shape]; set y2 [odb::dbShape_yMax $shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
        lappend items [list via $via {*}[odb::dbShape_getViaXY $shape]]
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set layer [odb::dbShape_getTechLayer $shape]
        lappend items [list rect $layer $x1 $y1 $x2 $y2]
        set level [$layer getRoutingLevel]
      }
      if {$level > $free_level} continue
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && !$near} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin && !$near} {incr by} {
          if {![info exists grid($bx,$by)]} continue
          foreach box $grid($bx,$by) {
            lassign $box fx1 fy1 fx2 fy2
            if {$x1 < $fx2 && $fx1 < $x2 && $y1 < $fy2 && $fy1 < $y2} { set near 1; break }
          }
        }
      }
      if {$near} break
    }
    if {$near} { incr freed; continue }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
      if {[lindex $item 0] eq "via"} {
        lassign $item - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item - layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr boxes
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "$::eco_label: [llength $held] nets held with $boxes shapes, $freed left free beside new or moved cells"
  return $held
}
proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# ROUTING OF THE CHANGES
# Every net whose pins changed, or that meets a new, resized or moved cell, loses its wires and is
# routed again; all other wires are held. The first try frees only wires up to M3 within 0.1 um of
# the new cells; should the router find a pin that it can't reach, the second frees wires on every
# layer within 0.5 um. The nets are held before the incremental global route too, which otherwise
# reroutes nets around its overflow.
set free_steps {0.1 3 0.5 9}
proc route_changes {cells pins} {
  global rerouted_nets
  set dirty_nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] ||
        [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      set touched($name) 1
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    set dirty [expr {![dict exists $pins $name] || [dict get $pins $name] ne $now}]
    foreach iterm [$net getITerms] {
      if {[info exists touched([[$iterm getInst] getName])]} { set dirty 1 }
    }
    if {!$dirty} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set rerouted_nets($name) 1
    dict set dirty_nets $name 1
    incr count
  }
  set dbu [$block getDbUnitsPerMicron]
  set global_routed 0
  foreach {halo_um free_level} $::free_steps {
    set halo [expr {round($halo_um * $dbu)}]
    set free_boxes {}
    foreach name [array names touched] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set bbox [$inst getBBox]
      lappend free_boxes [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
        [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
    }
    set held [hold_wires $dirty_nets $free_boxes $free_level]
    if {!$global_routed} {
      global_route -end_incremental
      set global_routed 1
    }
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_step}_drc.rpt -verbose 1} message]
    release_wires $held
    if {!$failed} break
    puts "$::eco_label: routing with wires held beyond $halo_um um and above level $free_level failed: $message"
  }
  if {$failed} { error "the change could not be routed" }
  return $count
}

proc layout_state {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  list $cells $pins
}

# MISSES ON EXTRACTED WIRES
proc misses {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  list [worst_slack max $::scenes] [worst_slack min $::scenes] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
