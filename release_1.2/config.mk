include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
export RELEASE_HOOKS = $(PROJECT_DIR)/release_1.2/flow
RELEASE_DIR := $(PROJECT_DIR)/release_1.2

# CONSTRAINTS
# Those of release 1.0 with a slew limit on every output.
export SDC_FILE = $(RELEASE_DIR)/constraints/func.sdc
export MODE_SDC_FUNC = $(RELEASE_DIR)/constraints/func.sdc
export MODE_SDC_SHIFT = $(RELEASE_DIR)/constraints/shift.sdc
export MODE_SDC_CAPTURE = $(RELEASE_DIR)/constraints/capture.sdc

# FLOORPLAN
# The outline of release 1.0, given as such: from the utilization the slightly larger netlist of
# 1.2 gave a die of 276.08 x 185.50 um, over the specification's die area and with every pin moved.
export CORE_UTILIZATION =
export DIE_AREA = 0 0 276.009 185.455
export CORE_AREA = 2.16 2.16 273.834 183.06

# HOLD CELLS
# The platform bars every cell with xp in its name. The delay cells HB1xp67 to HB4xp67 are freed
# for hold repair, which gives twice to three times the delay of a BUFx2 or BUFx4 in the same
# area; the other xp cells stay barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG*

# HOLD REPAIR
# Every repair of hold gives cells only to ends under the margin. The routed layout is repaired
# again on extracted wires, so the stages before it keep 3 ps, the change that r10 showed between
# the last stage's own timing and sign-off's (1.6 ps) with some room.
export HOLD_REPAIR_TCL = $(PROJECT_DIR)/tools/hold_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(RELEASE_DIR)/flow/grt_pre.tcl
export FASTROUTE_TCL = $(RELEASE_DIR)/flow/route.tcl

# CLOCK TREE
# The macro clock gates join the register tree after it is built, in place of their macros.
export PRE_CTS_TCL = $(RELEASE_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(RELEASE_DIR)/flow/cts_post.tcl
export HOLD_SLACK_MARGIN = 3

# ECO ON THE ROUTED LAYOUT
export ECO_HOLD_MARGIN = 3
