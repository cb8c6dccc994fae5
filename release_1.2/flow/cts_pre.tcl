source $::env(HOLD_REPAIR_TCL)
set block [ord::get_db_block]

# MACRO CLOCK GATES
# A clock gate that drives only macro clock pins leaves the net with its macros, and joins the
# register tree once it stands, so the tree builder sees neither.
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} continue
  set macros_only 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} { set macros_only 0 }
  }
  if {!$macros_only} continue
  set clock_pin [$inst findITerm CLK]
  lappend ::macro_clock_gates [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "Clock tree: [llength $::macro_clock_gates] macro clock gates held off the tree"

source $::env(HOOKS_DIR)/cts_pre.tcl
