source $::env(HOOKS_DIR)/report_timing.tcl
report_stage_timing global_route
