# OUTPUT REGISTERS AT THEIR PINS
# At 0.625 ns an output has 249 ps inside the block, and on the layout of 1.2 the registers that
# drive the outputs stood up to five repeaters (about 200 ps) from their pins on the east edge.
# After global placement each register that drives an output port, straight or through repeaters
# only, is moved beside its pin with the cell that feeds its data pin alone, and the repeaters go;
# the detailed placer legalizes them, and the wire that grows on the input side is repaired like
# any other. Then the scan chains
# are stitched by location as in 1.0.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set inset [expr {round(2.0 * $dbu)}]

proc is_repeater_master {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}
proc is_register_master {master} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]
}

set moved_registers 0
set removed_repeaters 0
set moved_feeders 0
set inverter_count 0
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
set skipped {}
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set name [$bterm getName]
  if {[string match scan_out* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set chain {}
  set register ""
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register_master $master]} { set register $inst; break }
    if {![is_repeater_master $master]} break
    # A repeater that also drives other loads stays where it is.
    if {[llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] > 1} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  if {$register eq ""} { lappend skipped $name; continue }
  # The repeaters between the register and the pin were sized for the old distance: they are taken
  # out, and an inverter stands in for an odd count of inverters, so that the polarity holds. The
  # port buffer comes back at the pin from port_buffers.tcl, after the chains are stitched.
  set inverters [llength [lmap inst $chain { if {![string match INV* [[$inst getMaster] getName]]} continue; set inst }]]
  set register_net [[lindex [lmap iterm [$register getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
  set port_net [$bterm getNet]
  set group [list $register]
  if {[llength $chain]} {
    foreach inst $chain { odb::dbInst_destroy $inst }
    if {$inverters % 2} {
      set inverter [odb::dbInst_create $block $inverter_master place_ports_inverter_[incr inverter_count]]
      [$inverter findITerm A] connect $register_net
      [$inverter findITerm Y] connect $port_net
      lappend group $inverter
    } else {
      $bterm disconnect
      $bterm connect $register_net
    }
  }
  # The cell that drives the register's data pin alone (the hold multiplexer of an enabled or reset
  # register, which also reads the register's output) goes with it, so that the loop stays short.
  set data_net [[$register findITerm D] getNet]
  if {$data_net ne "NULL" && [llength [$data_net getITerms]] == 2} {
    set feeder [$data_net getFirstOutput]
    if {$feeder ne "NULL" && ![is_register_master [[$feeder getInst] getMaster]]} {
      lappend group [$feeder getInst]
    }
  }
  set x [expr {[$core xMax] - $inset}]
  foreach inst $group {
    if {[$inst isFixed]} continue
    set width [[$inst getMaster] getWidth]
    set x [expr {$x - $width}]
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
    set x [expr {$x - round(0.216 * $dbu)}]
  }
  incr moved_registers
  lappend moved "[$register getName] [[$register getMaster] getName]"
  incr removed_repeaters [llength $chain]
  incr moved_feeders [expr {[llength $group] - 1}]
}
# Nets left without any pin by the removed repeaters.
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
# The list of moved registers, for the layout picture.
set list [open $::env(REPORTS_DIR)/port_registers.txt w]
foreach line $moved { puts $list $line }
close $list
puts "place_ports: $moved_registers output registers moved to their pins, $removed_repeaters repeaters\
  taken out between them and the pins, $inverter_count inverters put in for odd counts, $moved_feeders\
  further cells moved with them;\
  [llength $skipped] outputs without a register behind repeaters: [lsort -dictionary $skipped]"

source $::env(HOOKS_DIR)/scan_stitch.tcl
