set platform $::env(FLOW_HOME)/platforms/asap7
set failures [dict create]
proc fail {text} {
  global failures
  dict incr failures $text
}

# SETTINGS
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "flow setting $name is missing"
    return ""
  }
  return [dict get $settings $name]
}
if {[setting CORE_UTILIZATION] != 62} { fail "CORE_UTILIZATION is [setting CORE_UTILIZATION], not 62" }
if {abs([setting CORE_ASPECT_RATIO] - 2.0 / 3.0) > 0.01} { fail "CORE_ASPECT_RATIO is [setting CORE_ASPECT_RATIO], not 1:1.5" }
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} { read_lef $platform/lef/$macro.lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# UTILIZATION AND SHAPE
# The core was sized at 62% from the synthesized netlist; scan, buffers and taps may add up to ten points.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "core %.1f x %.1f um, utilization %.1f%%, %d macros" $core_width $core_height $utilization [llength $macros]]
if {$utilization < 60 || $utilization > 72} { fail [format "utilization %.1f%% is outside 60 to 72%%" $utilization] }
if {abs($core_width / $core_height - 1.5) > 0.05} { fail [format "core aspect %.2f is not 1.5" [expr {$core_width / $core_height}]] }
if {[llength $macros] != 24} { fail "[llength $macros] macros placed, not 24" }

# MACRO ORIENTATION AND PLACE
# Context banks face their pin channels: downstream state and upstream statistics are mirrored (MY).
# Register files and tagger macros face east (MY). Downstream macros lie in the south half.
set expected {
  {fakeram_256x128 u_dn_context MY south} {fakeram_256x64 u_dn_context R0 south}
  {fakeram_256x128 u_up_context R0 north} {fakeram_256x64 u_up_context MY north}
  {fakeregfile_32x46 u_dn_fifo MY south} {fakeregfile_32x46 u_up_fifo MY north}
  {fakeram7_256x34 u_dn_tagger MY south} {fakeram7_256x34 u_up_tagger MY north}
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
  set name [$inst getName]
  set matched 0
  foreach rule $expected {
    lassign $rule master unit orientation half
    if {[[$inst getMaster] getName] ne $master || ![string match $unit.* $name]} continue
    set matched 1
    if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], not $orientation" }
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {($half eq "south") != ($centre_y < $middle_y)} { fail "$name is not in the $half half" }
  }
  if {!$matched} { fail "$name is not a macro of the floorplan" }
}

# KEEP-OUTS
# No standard cell may stand within the row halo of a macro. Context macros stand within 0.5 um of the
# south and north core edges, and the middle band between them is at least 54 um.
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] stands in a macro keep-out" }
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells stand in macro keep-outs" }
set south_boxes {}
set north_boxes {}
foreach inst $macros {
  if {![string match u_*_context.* [$inst getName]]} continue
  set box [$inst getBBox]
  if {abs([$box yMin] - [$core yMin]) < 0.5 * $dbu} { lappend south_boxes $box }
  if {abs([$box yMax] - [$core yMax]) < 0.5 * $dbu} { lappend north_boxes $box }
}
set band [expr {[$core dy] / $dbu}]
foreach south $south_boxes {
  foreach north $north_boxes {
    if {[$south xMin] < [$north xMax] && [$south xMax] > [$north xMin]} {
      set band [expr {min($band, ([$north yMin] - [$south yMax]) / $dbu)}]
    }
  }
}
if {[llength $south_boxes] != 8 || [llength $north_boxes] != 8} { fail "context macros do not stand on the south and north edges" }
if {$band < 54} { fail [format "middle band of %.1f um is under 54 um" $band] }

# PIN SIDES
set sides {
  west {rx_clk rx_rst_n rx_*}
  east {cfg_* out_*}
  south {core_clk core_rst_n sb_* scan_* test_mode}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {$wanted eq "" && [string match $pattern $name]} { set wanted $side } }
  }
  set pins [$bterm getBPins]
  if {$wanted eq "" || ![llength $pins]} {
    fail "port $name has no pin or no side"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$side ne $wanted} { fail "port $name is on the $side side, not $wanted" }
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$side in {west east}} {
    set south_half [expr {$centre_y < ([$die yMin] + [$die yMax]) / 2.0}]
    if {[string match {*_dn_*} $name] && !$south_half} { fail "port $name is not in the south half" }
    if {[string match {*_up_*} $name] && $south_half} { fail "port $name is not in the north half" }
  }
}

# POWER GRID AND SIGNAL LAYERS
# Supply straps stand on M1 and M2 (rails), M5 and M8 (over macros) and M9; the short pads of the
# via stacks between them are no straps. Signals stay on M7 and below.
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![$net isSpecial]} { fail "supply net $supply has no grid" }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    set layers {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || max([$shape getDX], [$shape getDY]) < 2 * $dbu} continue
        set layer [[$shape getTechLayer] getName]
        dict incr layers $layer
        if {$layer ni {M1 M2 M5 M8 M9}} { fail "[$net getName] has a strap on $layer" }
      }
    }
    foreach layer {M1 M2 M8 M9} {
      if {![dict exists $layers $layer]} { fail "[$net getName] has no grid on $layer" }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin of [$net getName] on [[$box getTechLayer] getName]" }
        }
      }
    }
  }
}

# Routed signal wires are read from the DEF text, layer by layer.
set def_file [open $::env(CHECK_DEF)]
set text [read $def_file]
close $def_file
set nets_start [string first "\nNETS " $text]
if {$nets_start >= 0} {
  set nets_text [string range $text $nets_start [string first "\nEND NETS" $text $nets_start]]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $nets_text] {
    dict incr signal_layers $layer
  }
  if {[info exists signal_layers]} {
    foreach layer [dict keys $signal_layers] {
      if {[string range $layer 1 end] > 7} { fail "signal wires on $layer" }
    }
  }
}

if {[dict size $failures]} {
  dict for {failure count} $failures { puts "FAIL: $failure[expr {$count > 1 ? " ($count times)" : ""}]" }
  puts "check_floorplan: [dict size $failures] kinds of failure in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: pass"
