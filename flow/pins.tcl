set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# CLOCK AND RESET PINS
# core_clk and scan_clk stand together at the middle of the south edge, under the core OCC's trunk;
# rx_clk stands at the middle of the west edge beside the receive OCC.
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {$die_height / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle_x - 0.96}] 0] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$middle_x + 0.96}] 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$middle_x - 2.88}] 0] -force_to_die_boundary
place_pin -pin_name rx_clk -layer M4 -location [list 0 $middle_y] -force_to_die_boundary
place_pin -pin_name rx_rst_n -layer M4 -location [list 0 [expr {$middle_y + 1.92}]] -force_to_die_boundary

# WEST EDGE
# Downstream lanes take the south half of the edge and upstream lanes the north half.
set_io_pin_constraint -region left:[expr {0.04 * $die_height}]-[expr {0.48 * $die_height}] \
  -pin_names [ports_matching {rx_dn_lane0* rx_dn_lane1*}]
set_io_pin_constraint -region left:[expr {0.52 * $die_height}]-[expr {0.96 * $die_height}] \
  -pin_names [ports_matching {rx_up_lane0* rx_up_lane1*}]

# EAST EDGE
# Outputs of each direction face its own row of context banks, with the configuration port in between.
set_io_pin_constraint -region right:[expr {0.02 * $die_height}]-[expr {0.40 * $die_height}] \
  -pin_names [ports_matching {out_dn_* out_sb_dn_*}]
set_io_pin_constraint -region right:[expr {0.60 * $die_height}]-[expr {0.98 * $die_height}] \
  -pin_names [ports_matching {out_up_* out_sb_up_*}]
set_io_pin_constraint -region right:[expr {0.40 * $die_height}]-[expr {0.60 * $die_height}] \
  -pin_names [ports_matching {cfg_* out_trig_hit*}]

# SOUTH EDGE
set_io_pin_constraint -region bottom:[expr {0.30 * $die_width}]-[expr {0.70 * $die_width}] \
  -pin_names [ports_matching {sb_dn sb_up scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Every pin is fixed, so no later step moves it.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
