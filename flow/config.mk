export HOOKS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(HOOKS_DIR)/..)

export DESIGN_NAME = usb4_decode
export DESIGN_NICKNAME = usb4_decode
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step; the flow only reads it.
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export MODE_SDC_FUNC = $(PROJECT_DIR)/constraints/func.sdc
export MODE_SDC_SHIFT = $(PROJECT_DIR)/constraints/shift.sdc
export MODE_SDC_CAPTURE = $(PROJECT_DIR)/constraints/capture.sdc

# MACROS AND CORNERS
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(HOOKS_DIR)/rc.tcl
# The register files ship without a layout view.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2.16
# Pins are placed by their own script at the floorplan, so the flow's pin placer is left out.
export FOOTPRINT_TCL = $(HOOKS_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOKS_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(HOOKS_DIR)/taps.tcl
export PDN_TCL = $(HOOKS_DIR)/pdn.tcl
export PDN_STRAP_WIDTH = 1.2
export PDN_STRAP_PITCH = 5.4
export PDN_STRAP_OFFSET = 1.08
export REMOVE_ABC_BUFFERS = 0
export SCAN_CHAINS = 16

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS_DIR)/place_post.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(HOOKS_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(HOOKS_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 60 -max_sink_slew 50 -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -apply_ndr root_only
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export MAX_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(HOOKS_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/route_post.tcl

# ECO ON THE ROUTED LAYOUT
# Hold is repaired in all three modes on extracted wires up to this margin, in ps.
export ECO_HOLD_MARGIN = 5
