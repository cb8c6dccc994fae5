set part $::env(CHECK_PART)
set views $::env(CHECK_VIEWS)
set design $::env(CHECK_DESIGN)
set failures 0

proc fail {text} {
  global part failures
  puts "views_check: $part: FAIL: $text"
  incr failures
}

proc finish {} {
  global part failures
  if {$failures} {
    puts "views_check: $part: FAIL ($failures)"
    exit 1
  }
  puts "views_check: $part: pass"
  exit 0
}

proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "missing or empty $path"
    finish
  }
  return $path
}

# Runs a read command and fails on any warning or error that it prints.
proc read_clean {what command} {
  if {[catch {with_output_to_variable text $command} error]} {
    fail "$what: $error"
    return 0
  }
  set bad [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}]
  foreach line [lrange $bad 0 9] {
    fail "$what: $line"
  }
  return [expr {[llength $bad] == 0}]
}

# Ports and bus widths from the header of the netlist view, as {name direction width}.
proc netlist_ports {netlist} {
  set ports {}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      set width [expr {$high eq "" ? 0 : abs($high - $low) + 1}]
      lappend ports [list $name $direction $width]
    } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $channel
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction width
    if {$width == 0} {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    }
  }
  return $bits
}

# PORTS COMPARED WITH THE MODEL
# cfg_ready is left out because its path from core_rst_n has a bound that the model does not carry.
set compared_inputs {core_clk {cfg_valid cfg_last cfg_data*} rx_clk {rx_dn_lane* rx_up_lane*}}
set compared_outputs {core_clk {cfg_resp_valid cfg_resp_data* out_*}}

proc port_constraints {} {
  global compared_inputs compared_outputs
  foreach {clock patterns} $compared_inputs {
    set ports [get_ports $patterns]
    catch {unset_input_delay -clock $clock $ports}
    set_input_delay 0 -clock $clock $ports
  }
  foreach {clock patterns} $compared_outputs {
    set ports [get_ports $patterns]
    catch {unset_output_delay -clock $clock $ports}
    set_output_delay 0 -clock $clock $ports
  }
}

proc port_slacks {} {
  global compared_inputs compared_outputs
  set slacks {}
  foreach {clock patterns} [concat $compared_inputs $compared_outputs] {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  return $slacks
}

# LEF ABSTRACT
if {$part eq "lef"} {
  # Pins on the west and east edges are placed on M4, on the south edge on M5.
  set sides {
    west {rx_clk rx_rst_n rx_dn_lane* rx_up_lane*}
    east {cfg_* out_*}
    south {core_clk scan_clk core_rst_n sb_dn sb_up scan_en test_mode scan_in* scan_out*}
  }
  set side_layers {west M4 east M4 south M5 north M5}

  read_clean "technology LEF" [list read_lef [need $::env(CHECK_TECH_LEF)]]
  read_clean "block LEF" [list read_lef [need $views/$design.lef]]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "no macro $design in the LEF"
    finish
  }

  # Size against the die of the final DEF
  set channel [open [need $::env(CHECK_DEF)]]
  set die {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    if {[string match COMPONENTS* $line]} break
  }
  close $channel
  set size [list [$master getWidth] [$master getHeight]]
  if {$die eq ""} {
    fail "no DIEAREA in $::env(CHECK_DEF)"
  } elseif {[$master getWidth] != [lindex $die 0] || [$master getHeight] != [lindex $die 1]} {
    fail "macro size $size differs from the die $die"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  # Signal pins against the ports of the netlist view
  set bits [port_bits [netlist_ports [need $views/$design.v]]]
  set checked 0
  foreach bit $bits {
    set side ""
    dict for {name patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $bit]} { set side $name }
      }
    }
    if {$side eq ""} {
      fail "port $bit has no expected side"
      continue
    }
    set term [$master findMTerm $bit]
    if {$term eq "NULL"} {
      fail "no pin $bit"
      continue
    }
    set shapes 0
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set found [expr {[$box xMin] <= 0 ? "west" : [$box xMax] >= $width ? "east" :
                         [$box yMin] <= 0 ? "south" : [$box yMax] >= $height ? "north" : "inside"}]
        if {$found ne $side} { fail "pin $bit on the $found side, expected $side" }
        if {$layer ne [dict get $side_layers $side]} { fail "pin $bit on $layer, expected [dict get $side_layers $side]" }
        incr shapes
      }
    }
    if {$shapes == 0} { fail "pin $bit has no shape" }
    incr checked
  }
  foreach term [$master getMTerms] {
    set use [$term getSigType]
    if {$use in {POWER GROUND}} continue
    if {[$term getName] ni $bits} { fail "pin [$term getName] is not a port of the netlist" }
  }

  # Supplies and obstructions
  foreach {supply use} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $supply]
    if {$term eq "NULL" || [$term getSigType] ne $use} {
      fail "no $use pin $supply"
      continue
    }
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} { fail "$supply has a shape on [[$box getTechLayer] getName]" }
      }
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} { fail "no obstruction on $layer" }
  }
  puts "views_check: lef: $checked signal pins, [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"
  finish
}

# NETLIST, SPEF AND SDC
# The netlist is linked from the corner's libraries, and each mode's SDC is read onto it alone. The
# functional mode then also reads the SPEF and gives each compared port its slack from the clock
# port with no outside delay.
if {$part eq "netlist"} {
  set corner $::env(CHECK_CORNER)
  foreach library $::env(CHECK_LIBERTY) {
    read_liberty [need $library]
  }
  read_verilog [need $views/$design.v]
  foreach mode {shift capture func} {
    link_design $design
    if {$mode eq "func"} {
      if {[read_clean "$corner SPEF" [list read_spef [need $views/${design}_$corner.spef]]]} {
        # A driver whose net has no load, such as an unused SRAM data bit, is routed nowhere and has
        # no parasitics.
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers} $text]} {
          fail "$corner SPEF: no annotation report"
        }
        set unloaded 0
        foreach name [split $text \n] {
          set name [string trim $name]
          if {$name eq "" || [string match Found* $name]} continue
          set pin [get_pins -quiet $name]
          if {$pin eq ""} { set pin [get_ports -quiet $name] }
          set loads {}
          if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
              set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
          }
          if {[llength $loads]} {
            fail "$corner SPEF: no parasitics for the driver $name"
          } else {
            incr unloaded
          }
        }
        puts "views_check: netlist: $corner SPEF annotates every loaded net ($unloaded drivers without load)"
      }
    }
    if {[read_clean "$mode SDC" [list read_sdc [need $views/${design}_$mode.sdc]]]} {
      puts "views_check: netlist: $mode SDC read with no unmatched object"
    }
  }
  port_constraints
  set channel [open $::env(CHECK_FIGURES) w]
  dict for {name slacks} [port_slacks] {
    puts $channel [list $name {*}$slacks]
  }
  close $channel
  finish
}

# LIBERTY MODEL
# The model stands alone in a wrapper with the clocks, loads and modes of the functional SDC, and
# every compared port must get the slack that the netlist with its SPEF gave.
if {$part eq "model"} {
  set corner $::env(CHECK_CORNER)
  set tolerance $::env(CHECK_TOLERANCE_PS)
  read_clean "$corner Liberty" [list read_liberty [need $views/${design}_$corner.lib]]
  if {[get_lib_cells -quiet */$design] eq ""} {
    fail "no cell $design in the $corner Liberty"
    finish
  }

  set ports [netlist_ports [need $views/$design.v]]
  set wrapper $::env(CHECK_WORK)/${design}_${corner}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module views_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction width
    puts $channel [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  }
  puts $channel "  $design u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design views_top

  # Only the lines of the SDC that name ports and clocks apply to the wrapper. The model's delay arcs
  # leave out the on-chip variation, which the level above applies to them as to any cell, so the
  # global derates are read too. Its setup and hold values already hold the derates.
  set channel [open [need $views/${design}_func.sdc]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_load|set_case_analysis|set_timing_derate) } $line]
        && ![regexp {get_(pins|cells|nets)} $line]} {
      eval $line
    }
  }
  close $channel
  set_propagated_clock [all_clocks]
  port_constraints

  set expected {}
  set channel [open [need $::env(CHECK_FIGURES)]]
  while {[gets $channel line] >= 0} {
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  set worst 0.0
  set compared 0
  dict for {name slacks} [port_slacks] {
    if {![dict exists $expected $name]} {
      fail "$name has no slack from the netlist"
      continue
    }
    foreach model $slacks layout [dict get $expected $name] side {setup hold} {
      if {![string is double -strict $model] || ![string is double -strict $layout]} {
        fail "$name $side: model $model, layout $layout"
        continue
      }
      set difference [expr {abs($model - $layout)}]
      if {$difference > $worst} { set worst $difference }
      if {$difference > $tolerance} {
        fail [format "%s %s slack %.2f ps in the model, %.2f ps in the layout" $name $side $model $layout]
      }
      incr compared
    }
  }
  puts [format "views_check: model: %s corner, %d port slacks, largest difference %.2f ps (tolerance %s ps)" \
    $corner $compared $worst $tolerance]
  finish
}

fail "unknown part"
finish
