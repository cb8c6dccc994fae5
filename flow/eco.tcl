# ECO ROUND ON THE ROUTED DATABASE
# Inputs: ECO_INPUT_ODB (the routed database), ECO_SPEF_DIR (extracted parasitics, one file a corner),
# ECO_EDITS_TCL (the change itself), ECO_OUTPUT_ODB and ECO_OUTPUT_DEF.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HOOKS_DIR)/report_timing.tcl
load_design [file tail $::env(ECO_INPUT_ODB)] 6_final.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FUNC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# Unchanged cells stay where they are; only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS_TCL)
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed lose their wires, so the router takes them again.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_stage_timing eco
write_db $::env(ECO_OUTPUT_ODB)
write_def $::env(ECO_OUTPUT_DEF)
