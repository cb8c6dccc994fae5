set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

proc is_repeater {iterm} {
  regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]
}

# PORT BUFFERS
# Every port that switches meets a buffer, so that the integrating level sees one known load or drive
# at each pin. The flow's own port buffering runs before the scan chains are stitched and skips the
# constant ports, and repairs may take a buffer out, so each port is checked here and gets a buffer at
# its pin where it lacks one. Clock ports are left to the clock tree.
set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {
  lmap source [get_property $clock sources] { get_full_name $source }
}]]]
set added {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  set direction [$bterm getIoType]
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  if {$direction eq "INPUT"} {
    if {![llength $loads] || [llength [lmap iterm $loads { if {[is_repeater $iterm]} continue; set iterm }]] == 0} continue
  } elseif {$direction eq "OUTPUT"} {
    if {[llength $drivers] != 1 || [is_repeater [lindex $drivers 0]]} continue
    if {[string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
  } else {
    continue
  }

  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$base]
  set inner [odb::dbNet_create $block port_net_$base]
  if {$direction eq "INPUT"} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $name
}
if {[llength $added]} {
  set_dont_touch [get_cells port_buffer_*]
}
puts "Port buffers: [llength $added] added[expr {[llength $added] ? ": [join $added {, }]" : ""}]"
