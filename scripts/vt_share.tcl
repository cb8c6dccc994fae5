set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(CHECK_LAYOUT)

# The specification's limit on SLVT cells, as a share of standard cells
set slvt_limit 32.0

# LAYOUT
if {![file exists $layout]} {
  puts "vt_share: FAIL: no layout at $layout"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} { read_lef $platform/lef/$macro.lef }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# CELLS BY KIND
# Fill and decap cells are spacers in the kit's LEF and taps are well taps. Neither counts as a
# standard cell, but taps take core area like any cell.
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr kinds macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    dict incr kinds "fill and decap cells"
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr kinds taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$cells == 0 || $core_area <= 0} {
  puts "vt_share: FAIL: [file tail $layout] holds no standard cells or no core"
  exit 1
}

# REPORT
set share [expr {100.0 * $slvt_cells / $cells}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "vt_share: [file tail $layout]"
puts [format "standard cells %d, SLVT %d (%.1f%%, limit %.0f%%)" $cells $slvt_cells $share $slvt_limit]
puts [format "left out: %s" [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] ", "]]
puts [format "utilization %.1f%%: cells %.0f um2 and macros %.0f um2 in a core of %.0f um2" \
  $utilization $cell_area $macro_area $core_area]
if {$share > $slvt_limit} {
  puts [format "vt_share: FAIL: SLVT share %.1f%% is over %.0f%%" $share $slvt_limit]
  exit 1
}
puts "vt_share: pass"
