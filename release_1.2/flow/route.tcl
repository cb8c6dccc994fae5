source $::env(HOOKS_DIR)/route.tcl
source $::env(HOLD_REPAIR_TCL)
