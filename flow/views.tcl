# Each corner and mode runs in a session of its own. With several corners loaded, the fast view
# gets the slow corner's clock-to-output times, and the port budgets of a mode follow the clock
# arrivals of the corner that is loaded.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set name $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views

# PARASITICS
# The functional session of a corner extracts its SPEF, which the test modes then read. The timer
# sees the extracted wires only once the SPEF is read back.
set spef $views/${name}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The port drivers are left out, since the integrating level drives the ports with its own cells.
set ::clock_tree_built 1
set ::block_views 1
read_sdc $::env(MODE_SDC_[string toupper $mode])
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/${name}_$mode.sdc
}

# TIMING MODEL
if {$mode eq "func"} {
  write_timing_model -corner $corner $views/${name}_$corner.lib
}

# LAYOUT VIEWS
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
}
