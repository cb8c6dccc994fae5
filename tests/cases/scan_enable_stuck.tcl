read_db $::env(CASE_LAYOUT)
set block [ord::get_db_block]

# The scan flop whose SI a net reaches, directly or through buffers and inverters.
proc next_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set flop [next_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$flop ne ""} { return $flop }
    }
  }
  return ""
}

# ONE FLOP OUT OF SHIFT
# The hundredth flop of the chain from scan_in[3] gets its scan enable from a tie-low cell, so it
# captures its functional input while the chain shifts.
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set stage 1} {$stage <= 100} {incr stage} {
  set flop [next_flop $net 6]
  if {$flop eq ""} { error "the chain from scan_in\[3\] ends at stage $stage" }
  set net [[$flop findITerm QN] getNet]
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
set tie_net [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $tie_net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $tie_net
puts "scan enable of [$flop getName] tied low"
write_verilog $::env(CASE_OUTPUT)
