source $::env(HOLD_REPAIR_TCL)

# MODES
# Repair and power recovery at global route see all three modes, as the routed ECO round does. In
# the first layout of 1.2 a path that exists only in capture mode (core_rst_n through the reset
# bypass, under its max delay) met every stage and missed by 0.3 ps at the ECO round.
set ::clock_tree_built 1
read_sdc -mode func $::env(MODE_SDC_FUNC)
foreach mode {shift capture} {
  read_sdc -mode $mode $::env(MODE_SDC_[string toupper $mode])
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func

