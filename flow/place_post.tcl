source $::env(HOOKS_DIR)/report_timing.tcl
report_stage_timing place
