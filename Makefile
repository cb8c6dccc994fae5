DESIGN := usb4_decode
BUILD ?= build
WORK := $(BUILD)/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

RESULTS := $(WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(WORK)/reports/asap7/$(DESIGN)/base
LOG_DIR := $(WORK)/logs/asap7/$(DESIGN)/base
STAMPS := $(WORK)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/checks.mk

.PHONY: all synth floorplan place cts route eco final gds views signoff early check_floorplan clean FORCE \
  ci check_flow function picture xcheck occ_bench checks clock_cts clock_final vt_share scan_flush exceptions equivalence
all: gds

# INPUTS BY STAGE
# A stage runs again when the content of its inputs changes, not their dates.
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46
SLOW_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNTH_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_CONFIG := flow/config.mk flow/rc.tcl
synth_INPUTS = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
synth_SETTINGS =
floorplan_INPUTS = $(RESULTS)/1_2_yosys.v $(CONSTRAINTS) $(FLOW_CONFIG) flow/pins.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/taps.tcl flow/pdn.tcl
place_INPUTS = $(RESULTS)/2_floorplan.odb $(FLOW_CONFIG) flow/scan_stitch.tcl flow/port_buffers.tcl flow/place_post.tcl \
  flow/report_timing.tcl
cts_INPUTS = $(RESULTS)/3_place.odb $(FLOW_CONFIG) $(CONSTRAINTS) flow/cts_pre.tcl flow/cts_post.tcl flow/scan_clock.tcl \
  flow/clock_balance.tcl flow/report_timing.tcl
route_INPUTS = $(RESULTS)/4_cts.odb $(FLOW_CONFIG) flow/route.tcl flow/route_post.tcl flow/report_timing.tcl
eco_INPUTS = $(RESULTS)/5_3_fillcell.odb $(FLOW_CONFIG) $(CONSTRAINTS) flow/eco.tcl flow/clock_balance.tcl \
  flow/port_buffers.tcl flow/route.tcl flow/report_timing.tcl
final_INPUTS = $(RESULTS)/5_route.odb $(FLOW_CONFIG)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_INPUTS); echo '$($*_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb
$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb
$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb
$(STAMPS)/route.sum: $(RESULTS)/4_cts.odb
$(STAMPS)/eco.sum: $(RESULTS)/5_3_fillcell.odb
$(STAMPS)/final.sum: $(RESULTS)/5_route.odb

# SYNTHESIS
export SYNTH_TOP := $(DESIGN)
export SYNTH_RTL = $(RTL_FILES)
export SYNTH_PARAMETERS =
export SYNTH_LIBERTY = $(SLOW_LIBERTY)
export SYNTH_LEF = $(SYNTH_LEF_FILES)
export SYNTH_RC = $(PLATFORM_DIR)/setRC.tcl
export SYNTH_SDC = constraints/func.sdc
export SYNTH_SDC_DIR = /opt/signoff
export SYNTH_NETLIST = $(RESULTS)/1_2_yosys.v
export SYNTH_REPORTS = $(REPORTS)/synth

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL under rtl/"; exit 1; }
	$(run_synthesis)
	echo "source $(abspath constraints/func.sdc)" > $(RESULTS)/1_2_yosys.sdc
	@cat $(SYNTH_REPORTS)/synth_units.txt

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(FLOW) do-1_synth

# LAYOUT STAGES
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(FLOW) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(FLOW) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(FLOW) do-cts

# The router's layout, filled, is 5_3_fillcell; the ECO round on it writes 5_route, which the
# final stage reads.
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sum
	$(FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc

$(RESULTS)/5_route.odb: $(STAMPS)/eco.sum
	$(FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

$(RESULTS)/6_final.def: $(STAMPS)/final.sum
	$(FLOW) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

# HAND-OFF VIEWS
# The views of the final layout are built here, and the LEF and Liberty are also committed under views/.
VIEWS_DIR ?= $(RESULTS)/views
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib
.PHONY: views_check views_commit

views: $(VIEWS_DIR)/$(DESIGN).gds

# The GDS is copied last, so its date marks a complete set.
$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds flow/views.tcl $(CONSTRAINTS)
	$(write_views)
	cp $(RESULTS)/6_final.gds $@

views_commit: views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# Each view is read back in a fresh session, and the Liberty is timed against the netlist and SPEF.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
FAST_LIBERTY := $(subst _SS_nldm_,_FF_nldm_,$(SLOW_LIBERTY))

views_check: views
	$(check_views)

$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(call write_def,$<,$@)

# SIGN-OFF
# Each partial run gets its own folder, because a run empties its folder first.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: $(RESULTS)/6_final.gds views views_check checks xcheck occ_bench
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# OWN CHECKS
CTS_LAYOUT ?= $(RESULTS)/4_cts.odb
FINAL_LAYOUT ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef
FINAL_NETLIST ?= $(RESULTS)/6_final.v
CHAIN_REPORT ?= $(REPORTS)/scan_chains.txt

checks: clock_cts clock_final vt_share scan_flush exceptions

# Each exception is read back on the final netlist and SPEF: the paths it takes out must be the
# intended ones (tests/cases/scan_chains_swapped.txt makes it fail).
EXCEPTION_RUNS := func:slow shift:slow capture:slow capture:fast
exceptions: $(FINAL_NETLIST) $(FINAL_SPEF)
	@mkdir -p $(WORK)/exceptions
	@for run in $(EXCEPTION_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) \
	    CHECK_CHAINS=$(CHAIN_REPORT) sta -no_init -threads 1 -exit scripts/exception_paths.tcl \
	    > $(WORK)/exceptions/$${mode}_$${corner}.log 2>&1 & \
	done; wait
	@for run in $(EXCEPTION_RUNS); do \
	  log=$(WORK)/exceptions/$$(echo $$run | tr : _).log; \
	  grep -q "exception_paths: done" $$log || { tail -20 $$log; echo "exceptions: $$run FAIL"; exit 1; }; \
	  echo "exceptions: $$run pass"; \
	done

clock_cts: $(CTS_LAYOUT)
	$(call clock_report,$(CTS_LAYOUT),)

clock_final: $(FINAL_LAYOUT) $(FINAL_SPEF)
	$(call clock_report,$(FINAL_LAYOUT),$(FINAL_SPEF))

vt_share: $(FINAL_LAYOUT)
	$(call vt_share,$(FINAL_LAYOUT))

scan_flush: $(FINAL_NETLIST)
	$(call scan_flush,$(FINAL_NETLIST),$(CHAIN_REPORT))

$(FINAL_LAYOUT) $(FINAL_NETLIST) $(FINAL_SPEF): $(RESULTS)/6_final.def

xcheck:
	$(run_xcheck)

# The OCC bench also runs the OCC cells of the final netlist, in zero delay and with the
# routed layout's delays.
OCC_NETLIST ?= $(FINAL_NETLIST)
OCC_LAYOUT ?= $(FINAL_LAYOUT)
OCC_SPEF ?= $(FINAL_SPEF)

occ_bench: $(OCC_NETLIST) $(OCC_LAYOUT) $(OCC_SPEF)
	$(run_occ_bench)

equivalence: $(RESULTS)/6_final.def
	$(call check_equivalence,$(FINAL_NETLIST))

# The final layout holds no negative slack, router violation, unplaced cell, unrouted net or missing
# supply that signoff/pending does not list.
check_flow: $(RESULTS)/6_final.def
	python3 scripts/check_flow.py --def $< --finish-report $(REPORTS)/6_finish.rpt \
	  --drc-report $(REPORTS)/5_route_drc.rpt

# CONTINUOUS INTEGRATION
# Sign-off's function checks, the layout through detailed routing, the placed design held to the
# floorplan, the early constraint check on the placed DEF and equivalence of the last netlist with the RTL.
ci: function occ_bench xcheck final check_flow check_floorplan early equivalence

# CHECKS
check_floorplan: $(RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_CONFIG=flow/config.mk $(check_floorplan)

clean:
	rm -rf $(WORK)

# LAYOUT PICTURE
# doc/images/layout.png is made here from the final GDS (supply mesh) and DEF (rows and macros).
picture: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def
	PICTURE_GDS=$< PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=doc/images/layout.png \
	  PICTURE_LEFS="$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" $(PYTHON_EXE) scripts/layout_picture.py
