include $(dir $(lastword $(MAKEFILE_LIST)))../release_1.2/config.mk
GRADE_DIR := $(PROJECT_DIR)/release_1.3

# The 1.6 GHz grade: the flow of release 1.2 with the changes below.

# CONSTRAINTS
# core_clk at 0.625 ns with every exception of 1.0 read again at that period, the output slew limit of 1.2.
export SDC_FILE = $(GRADE_DIR)/constraints/func.sdc
export MODE_SDC_FUNC = $(GRADE_DIR)/constraints/func.sdc
export MODE_SDC_SHIFT = $(GRADE_DIR)/constraints/shift.sdc
export MODE_SDC_CAPTURE = $(GRADE_DIR)/constraints/capture.sdc

# SCAN
# Falling-edge flops (the receive lanes' first registers) stay out of the chains.
export POST_FLOORPLAN_TCL = $(GRADE_DIR)/flow/scan_swap.tcl

# PLACEMENT
# Registers that drive outputs go beside their pins after global placement, then the chains are stitched.
export POST_GLOBAL_PLACE_TCL = $(GRADE_DIR)/flow/place_ports.tcl

# HOLD MARGINS
# The flow's last hold figure read 1.6 ps (r10) and 2.5 ps (r12d) above sign-off's at FF, and the
# goal of 1.3 is +2 ps in sign-off: 2 ps, the larger gap and 1.5 ps of room make 6 ps for every
# repair of hold, the ECO round on the routed layout included.
export HOLD_SLACK_MARGIN = 6
export ECO_HOLD_MARGIN = 6
