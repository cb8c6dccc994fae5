set block [ord::get_db_block]
set tap_master_name $::env(TAP_CELL_NAME)

# WELL TAPS
# Taps stand 25 um apart in a checkerboard and as end caps at both ends of every row, so no cell
# is more than 30 um from a tap of either of its wells.
tapcell -distance 25 -tapcell_master $tap_master_name -endcap_master $tap_master_name \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# The tap command leaves the short rows beside macros bare, and a bare row can hold no legal cell,
# so each one gets a tap at its west end.
set tap_master [[ord::get_db] findMaster $tap_master_name]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master_name} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set covered 1 }
    }
  }
  if {$covered} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
puts "Taps: $added added on short rows"
