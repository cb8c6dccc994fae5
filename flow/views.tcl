# HAND-OFF VIEWS OF ONE CORNER
# Each corner runs in a session of its own, since a session with several corners gives the fast
# view the slow clock-to-output times. The constraints are read without their port drivers, which
# the integrating level supplies.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
set ::block_views 1
read_sdc $::env(MODE_SDC_FUNC)

set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
file mkdir $views
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib

if {$::env(VIEW_FIRST)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $views/$::env(DESIGN_NAME).v
  write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc
}
