# CLOCKS OF THE 1.6 GHZ GRADE
# core_clk at 0.625 ns; rx_clk, scan_clk, uncertainty and derates as in release 1.0.
create_clock -name core_clk -period 625 [get_ports core_clk]
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 48 [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk scan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so they carry twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# OCC GATE PINS
# The enable pin of the clock gate cell inside u_<domain>_occ/u_<gate>, in a flat or a kept hierarchy.
proc occ_gate_enable {occ gate} {
  foreach pattern [list $occ.$gate.*/ENA $occ/$gate/*/ENA] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins]} { return $pins }
  }
  error "no clock gate enable under $occ $gate"
}
