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
  ci check_flow function picture xcheck xcheck_netlist occ_bench checks clock_cts clock_final vt_share scan_flush exceptions equivalence \
  flush_netlist chain_view scan_cases flow_cases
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

# Release 1.0 is built, checked and signed off, then release 1.1 on top of it. Releases 1.2, 1.3 and
# 1.4 share nothing with them up to their sign-off, so their flows and checks run meanwhile, one
# after the other in a make of their own, logged in release_1.2.log to release_1.4.log. Their
# sign-offs come last, one at a time, each followed by its speed
# report at 0.625 ns, and then the recovery reports of 1.1 to 1.4 from their sign-off runs and the
# scan coverage of all five.
.PHONY: signoff_1.0
signoff:
	@mkdir -p $(WORK)
	@{ $(MAKE) --no-print-directory r12_signoff_inputs > $(WORK)/release_1.2.log 2>&1; r12=$$?; \
	  $(MAKE) --no-print-directory g16_signoff_inputs > $(WORK)/release_1.3.log 2>&1; g16=$$?; \
	  $(MAKE) --no-print-directory fs14_signoff_inputs > $(WORK)/release_1.4.log 2>&1; fs14=$$?; \
	  [ $$r12 -eq 0 ] && [ $$g16 -eq 0 ] && [ $$fs14 -eq 0 ]; } & release=$$!; \
	$(MAKE) --no-print-directory signoff_1.0 eco_signoff; status=$$?; \
	wait $$release; release_status=$$?; \
	for release in 1.2 1.3 1.4; do \
	  echo "release $$release flow and checks (log $(WORK)/release_$$release.log):"; \
	  grep -E '^(views_check|clock_report|vt_share|scan_flush|exceptions|occ_bench|xcheck|equivalence|recovery_report|survivor_tests):' \
	    $(WORK)/release_$$release.log | tail -60; \
	done; \
	echo "releases 1.2 to 1.4 flows and checks, exit $$release_status"; \
	[ $$status -eq 0 ] && [ $$release_status -eq 0 ]
	signoff run $(R12_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory speed_report_1.2
	signoff run $(G16_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory speed_report_1.3
	signoff run $(FS14_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory speed_report_1.4
	$(MAKE) --no-print-directory recovery_reports
	$(MAKE) --no-print-directory scan_coverage

signoff_1.0: $(RESULTS)/6_final.gds views views_check checks xcheck xcheck_netlist occ_bench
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
EXCEPTIONS_DIR ?= $(WORK)/exceptions

# $(1) netlist, $(2) SPEF, $(3) chain report, $(4) folder
define exception_paths
	@mkdir -p $(4)
	@for run in $(EXCEPTION_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_NETLIST=$(1) CHECK_SPEF=$(2) CHECK_SDC_DIR=$(CHECK_SDC_DIR) \
	    CHECK_CHAINS=$(3) sta -no_init -threads 1 -exit scripts/exception_paths.tcl \
	    > $(4)/$${mode}_$${corner}.log 2>&1 & \
	done; wait
	@for run in $(EXCEPTION_RUNS); do \
	  log=$(4)/$$(echo $$run | tr : _).log; \
	  grep -q "exception_paths: done" $$log || { tail -20 $$log; echo "exceptions: $$run FAIL"; exit 1; }; \
	  echo "exceptions: $$run pass"; \
	done
endef

exceptions: $(FINAL_NETLIST) $(FINAL_SPEF)
	$(call exception_paths,$(FINAL_NETLIST),$(FINAL_SPEF),$(CHAIN_REPORT),$(EXCEPTIONS_DIR))

clock_cts: $(CTS_LAYOUT)
	$(call clock_report,$(CTS_LAYOUT),)

clock_final: $(FINAL_LAYOUT) $(FINAL_SPEF)
	$(call clock_report,$(FINAL_LAYOUT),$(FINAL_SPEF))

vt_share: $(FINAL_LAYOUT)
	$(call vt_share,$(FINAL_LAYOUT))

scan_flush: $(FINAL_NETLIST)
	$(call scan_flush,$(FINAL_NETLIST),$(CHAIN_REPORT))

# SCAN CHAIN VIEW
# The chains as test pattern generation reads them: $(1) the final netlist, $(2) its DEF, if given,
# which must give the same chains, and $(3) the view to write.
define scan_chain_view
	@mkdir -p $(dir $(3))
	python3 scripts/scan_chain_view.py --netlist $(1) $(if $(2),--def $(2)) --out $(3)
endef

# A flush or a view of a netlist named on the command line, with nothing built first: for the test
# cases, and for a release that brings its own bench (FLUSH_SOURCE) and chain view (FLUSH_VIEW).
flush_netlist:
	@test -n "$(FLUSH_NETLIST)" || { echo "scan_flush: FAIL: FLUSH_NETLIST is not set"; exit 1; }
	$(call scan_flush,$(FLUSH_NETLIST),$(FLUSH_REPORT),$(FLUSH_SOURCE),$(FLUSH_VIEW))

chain_view:
	@test -n "$(VIEW_NETLIST)" -a -n "$(VIEW_OUT)" || { echo "scan_chain_view: FAIL: VIEW_NETLIST or VIEW_OUT is not set"; exit 1; }
	$(call scan_chain_view,$(VIEW_NETLIST),$(VIEW_DEF),$(VIEW_OUT))

# MIXED-EDGE CHAIN CASES
# Falling-edge lane registers are spliced into chain 0 of SCAN_CASE_NETLIST, once at its head and
# once after a rising-edge flop. With the bench of SCAN_CASE_BENCH (a patch of tb/ or a source copy)
# the flush must pass on the first and fail on the second, and the chain view must refuse the second.
SCAN_CASE_NETLIST ?= $(G16_RESULTS)/6_final.v
SCAN_CASE_BENCH ?= release_1.4/bench.patch

scan_cases:
	tests/cases/scan_falling_after_rising.sh $(SCAN_CASE_NETLIST) $(WORK)/scan_cases $(SCAN_CASE_BENCH)

$(FINAL_LAYOUT) $(FINAL_NETLIST) $(FINAL_SPEF): $(RESULTS)/6_final.def

xcheck:
	$(run_xcheck)

# FOUR-STATE CHECK OF A FINAL NETLIST
# From unknown flops the netlist of 1.0 keeps out_dn_valid and out_up_valid unknown: the handshake
# registers of the crossing FIFOs have no reset and leave an unknown start only through the default
# branch of their state machines, which gates do not take. That run is a listed miss, reported and
# let through. From two-state starts every control output must become known.
XCHECK_STARTS := 0 1 random:1 random:2 random:3

define xcheck_netlist
	-$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(1) XCHECK_DIR=$(2)/unknown
	@for start in $(XCHECK_STARTS); do \
	  $(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(1) XCHECK_START=$$start \
	    XCHECK_DIR=$(2)/$$(echo $$start | tr : _) || exit 1; \
	done
endef

xcheck_netlist: $(FINAL_NETLIST)
	$(call xcheck_netlist,$(FINAL_NETLIST),$(WORK)/xcheck_netlist)

# The OCC bench also runs the OCC cells of the final netlist, in zero delay and with the
# routed layout's delays.
OCC_NETLIST ?= $(FINAL_NETLIST)
OCC_LAYOUT ?= $(FINAL_LAYOUT)
OCC_SPEF ?= $(FINAL_SPEF)

occ_bench: $(OCC_NETLIST) $(OCC_LAYOUT) $(OCC_SPEF)
	$(run_occ_bench)

equivalence: $(RESULTS)/6_final.def
	$(call check_equivalence,$(FINAL_NETLIST))

# The final layout holds no negative setup or hold slack in any mode, router violation, unplaced cell,
# unrouted net or missing supply that signoff/pending does not list. The finish report times the
# functional mode alone, so the slack of every mode is read from the reports of the ECO stage, which
# writes the layout that the final stage takes.
FLOW_FINISH_REPORT ?= $(REPORTS)/6_finish.rpt
FLOW_MODE_REPORTS ?= func=$(REPORTS)/eco_timing.rpt shift=$(REPORTS)/eco_shift_timing.rpt \
  capture=$(REPORTS)/eco_capture_timing.rpt
FLOW_PENDING ?= signoff/pending

check_flow: $(RESULTS)/6_final.def
	python3 scripts/check_flow.py --def $< --finish-report $(FLOW_FINISH_REPORT) \
	  --drc-report $(REPORTS)/5_route_drc.rpt $(addprefix --mode-report ,$(FLOW_MODE_REPORTS)) --pending $(FLOW_PENDING)

# Each case of tests/cases replaces one report of the final layout, and the check must fail on it with
# its own line, or pass where the pending list names the slack.
flow_cases: $(RESULTS)/6_final.def
	tests/cases/check_flow_cases.sh $(WORK)/flow_cases "$(FLOW_MODE_REPORTS)"

# CONTINUOUS INTEGRATION
# Sign-off's function checks for all five releases, the 1.0 layout through detailed routing with
# the four-state check of its netlist, the placed design held to the floorplan, the early constraint
# check on the placed DEF and equivalence of the last netlist with the RTL. The layouts of the 1.1
# ECO and of releases 1.2, 1.3 and 1.4 run in make signoff.
ci: function eco_function r12_function g16_function fs14_function occ_bench xcheck final xcheck_netlist check_flow check_floorplan early \
  equivalence survivors repairs_1.4 flow_cases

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

# RELEASE 1.1: FUNCTIONAL ECO
# The changed RTL, model and bench are patches that make applies to copies of rtl/, model/ and tb/.
# The layout change starts from the final layout of release 1.0 and is a flow variant of its own, so
# both releases build side by side.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SOURCE := $(WORK)/eco_source
ECO_RESULTS := $(WORK)/results/asap7/$(DESIGN)/eco
ECO_REPORTS := $(WORK)/reports/asap7/$(DESIGN)/eco
ECO_LOGS := $(WORK)/logs/asap7/$(DESIGN)/eco
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco

.PHONY: eco_source eco_synth eco_layout eco_gds eco_views eco_views_check eco_views_commit eco_checks \
  eco_function eco_occ_bench eco_xcheck eco_equivalence eco_signoff eco_signoff_inputs eco_picture

eco_source_INPUTS = $(RTL_FILES) $(sort $(wildcard model/*.sv tb/*.sv tb/*.f tb/models/*.sv)) design.json $(ECO_PATCHES)
eco_synth_INPUTS = $(synth_INPUTS) eco/rtl.patch
eco_layout_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
  $(FLOW_CONFIG) $(CONSTRAINTS) scripts/eco_cones.py eco/changed_registers.txt flow/functional_eco.tcl flow/eco_routing.tcl \
  flow/route.tcl flow/report_timing.tcl
eco_final_INPUTS = $(ECO_RESULTS)/5_route.odb $(FLOW_CONFIG)

$(STAMPS)/eco_synth.sum: $(ECO_SOURCE)/design.json
$(STAMPS)/eco_layout.sum: $(RESULTS)/6_final.def $(ECO_RESULTS)/1_2_yosys.v
$(STAMPS)/eco_final.sum: $(ECO_RESULTS)/5_route.odb

# The bench's design file names the patched copies.
eco_source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(STAMPS)/eco_source.sum
	rm -rf $(ECO_SOURCE); mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	patch -s -p1 -o - design.json < eco/design.patch > $@.new
	sed -e 's#"\(rtl\|model\|tb\)/#"$(ECO_SOURCE)/\1/#' $@.new > $@ && rm $@.new

# SYNTHESIS OF THE CHANGED RTL
eco_synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: private SYNTH_RTL = $(ECO_RTL_FILES)
$(ECO_RESULTS)/1_2_yosys.v: private SYNTH_NETLIST = $(ECO_RESULTS)/1_2_yosys.v
$(ECO_RESULTS)/1_2_yosys.v: private SYNTH_REPORTS = $(ECO_REPORTS)/synth
$(ECO_RESULTS)/1_2_yosys.v: private LOG_DIR = $(ECO_LOGS)
$(ECO_RESULTS)/1_2_yosys.v: $(STAMPS)/eco_synth.sum
	$(run_synthesis)
	@cat $(ECO_REPORTS)/synth/synth_units.txt

# LAYOUT CHANGE
# The fan-in cones of the changed registers are carried into the released final layout, which the
# stage reads from the 1.0 build and never writes. Setup is repaired up to ECO_SETUP_MARGIN ps, more
# than half of what release 1.0 left at sign-off (37.8 ps), so that the change costs little slack.
eco_layout: $(ECO_RESULTS)/5_route.odb

ECO_SETUP_MARGIN := 20
eco_layout_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_layout.sum
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	python3 scripts/eco_cones.py --start-netlist $(RESULTS)/1_2_yosys.v --final-netlist $(RESULTS)/6_final.v \
	  --eco-netlist $(ECO_RESULTS)/1_2_yosys.v --changed eco/changed_registers.txt \
	  --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --liberty $(SLOW_LIBERTY) \
	  --tcl $(ECO_RESULTS)/eco_edits.tcl --report $(ECO_REPORTS)/eco_cones.json
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) RUN_LOG_NAME_STEM=5_4_functional_eco \
	  ECO_START_ODB=$(abspath $(RESULTS))/6_final.odb ECO_START_SDC=$(abspath $(RESULTS))/6_final.sdc \
	  ECO_START_CHAINS=$(abspath $(REPORTS))/scan_chains.txt ECO_EDITS=$(abspath $(ECO_RESULTS))/eco_edits.tcl \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) > /dev/null 2>&1 || { tail -30 $(ECO_LOGS)/5_4_functional_eco.log; exit 1; }
	@grep -E '^(Functional ECO|ECO functional_eco)' $(ECO_LOGS)/5_4_functional_eco.log

$(ECO_RESULTS)/6_final.def: $(STAMPS)/eco_final.sum
	$(ECO_FLOW) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds

eco_gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.def

# VIEWS OF RELEASE 1.1
# Written and read back as for 1.0. The Liberty files are committed under views/1.1/. The ECO keeps
# the outline, pins and blockages, so its LEF must equal the committed LEF of 1.0, which sign-off
# holds it to.
ECO_VIEWS_DIR := $(ECO_RESULTS)/views

eco_views: $(ECO_VIEWS_DIR)/$(DESIGN).gds

$(ECO_VIEWS_DIR)/$(DESIGN).gds: private VIEWS_DIR = $(ECO_VIEWS_DIR)
$(ECO_VIEWS_DIR)/$(DESIGN).gds: private LOG_DIR = $(ECO_LOGS)
$(ECO_VIEWS_DIR)/$(DESIGN).gds: private FLOW_OVERRIDES = FLOW_VARIANT=eco
$(ECO_VIEWS_DIR)/$(DESIGN).gds: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds flow/views.tcl $(CONSTRAINTS)
	$(write_views)
	cp $(ECO_RESULTS)/6_final.gds $@

eco_views_commit: eco_views
	mkdir -p views/1.1
	cp $(ECO_VIEWS_DIR)/$(DESIGN)_slow.lib $(ECO_VIEWS_DIR)/$(DESIGN)_fast.lib views/1.1/
	cmp $(ECO_VIEWS_DIR)/$(DESIGN).lef views/$(DESIGN).lef

eco_views_check: private CHECK_VIEWS_DIR = $(ECO_VIEWS_DIR)
eco_views_check: private RESULTS = $(ECO_RESULTS)
eco_views_check: private VIEWS_CHECK_DIR = $(WORK)/eco_views_check
eco_views_check: eco_views
	$(check_views)

# CHECKS ON THE ECO LAYOUT
# The project's own checks run on the ECO layout as on 1.0, each in folders of its own. The clock
# tree is that of 1.0, so insertion is judged on the final layout only.
ECO_CHECK_SETTINGS = FINAL_LAYOUT=$(ECO_RESULTS)/6_final.odb FINAL_SPEF=$(ECO_RESULTS)/6_final.spef \
  FINAL_NETLIST=$(ECO_RESULTS)/6_final.v CHAIN_REPORT=$(ECO_REPORTS)/scan_chains.txt \
  CHECK_DIR=$(WORK)/eco_checks EXCEPTIONS_DIR=$(WORK)/eco_exceptions

eco_checks: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory clock_final vt_share scan_flush exceptions $(ECO_CHECK_SETTINGS)

eco_occ_bench: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory occ_bench OCC_NETLIST=$(ECO_RESULTS)/6_final.v OCC_LAYOUT=$(ECO_RESULTS)/6_final.odb \
	  OCC_SPEF=$(ECO_RESULTS)/6_final.spef OCC_BENCH_DIR=$(WORK)/eco_occ_bench

# The picture of the ECO layout marks the added cells in green and the removed ones in purple.
eco_picture: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def
	PICTURE_GDS=$(ECO_RESULTS)/6_final.gds PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=doc/images/eco_layout.png \
	  PICTURE_CHANGES=$(ECO_REPORTS)/functional_eco_cells.txt PICTURE_START_DEF=$(RESULTS)/6_final.def \
	  PICTURE_LEFS="$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" $(PYTHON_EXE) scripts/layout_picture.py

eco_xcheck: $(ECO_RESULTS)/6_final.def
	$(call xcheck_netlist,$(ECO_RESULTS)/6_final.v,$(WORK)/eco_xcheck)

eco_equivalence: private SYNTH_RTL = $(ECO_RTL_FILES)
eco_equivalence: private SYNTH_REPORTS = $(ECO_REPORTS)/synth
eco_equivalence: private EQUIV_DIR = $(WORK)/eco_equivalence
eco_equivalence: $(ECO_RESULTS)/6_final.def $(ECO_SOURCE)/design.json
	$(call check_equivalence,$(ECO_RESULTS)/6_final.v)

# SIGN-OFF OF RELEASE 1.1
eco_function: eco_source
	signoff run $(ECO_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/eco_function

eco_signoff_inputs: $(ECO_RESULTS)/6_final.gds eco_source eco_views eco_views_check eco_checks eco_occ_bench eco_xcheck \
  eco_equivalence

eco_signoff: eco_signoff_inputs
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS)

# RELEASE 1.2: POWER AND AREA RECOVERY
# A new implementation of the 1.1 function. Its sources are a copy of rtl/, model/ and tb/ with the
# patches of 1.1 and then those of 1.2; its layout is a flow variant of its own from synthesis on,
# with the settings, constraints and hooks under release_1.2/, so that 1.0 and 1.1 build as before.
R12_PATCHES := $(ECO_PATCHES) release_1.2/rtl.patch
R12_SOURCE := $(WORK)/r12_source
R12_RESULTS := $(WORK)/results/asap7/$(DESIGN)/r12
R12_REPORTS := $(WORK)/reports/asap7/$(DESIGN)/r12
R12_LOGS := $(WORK)/logs/asap7/$(DESIGN)/r12
R12_CONFIG := signoff/$(DESIGN)_1.2.toml
R12_RTL_FILES = $(addprefix $(R12_SOURCE)/,$(RTL_FILES))
R12_CONSTRAINTS := $(wildcard release_1.2/constraints/*.sdc)
R12_FLOW_CONFIG := release_1.2/config.mk $(FLOW_CONFIG)
R12_FLOW_SETTINGS = FLOW_VARIANT=r12 DESIGN_CONFIG=$(abspath release_1.2/config.mk)
R12_FLOW = $(FLOW) $(R12_FLOW_SETTINGS)

.PHONY: r12_source r12_synth r12_layout r12_gds r12_views r12_views_check r12_views_commit r12_checks \
  r12_function r12_occ_bench r12_xcheck r12_equivalence r12_hold_buffers r12_signoff r12_signoff_inputs \
  r12_picture signoff_1.2

r12_source_INPUTS = $(eco_source_INPUTS) release_1.2/rtl.patch
r12_synth_INPUTS = $(synth_INPUTS) $(R12_PATCHES) $(R12_CONSTRAINTS)
r12_floorplan_INPUTS = $(R12_RESULTS)/1_2_yosys.v $(CONSTRAINTS) $(R12_CONSTRAINTS) $(R12_FLOW_CONFIG) flow/pins.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/route.tcl release_1.2/flow/route.tcl tools/hold_repair.tcl
r12_place_INPUTS = $(R12_RESULTS)/2_floorplan.odb $(R12_FLOW_CONFIG) flow/scan_stitch.tcl flow/port_buffers.tcl \
  flow/place_post.tcl flow/report_timing.tcl
r12_cts_INPUTS = $(R12_RESULTS)/3_place.odb $(R12_FLOW_CONFIG) $(CONSTRAINTS) $(R12_CONSTRAINTS) flow/cts_pre.tcl \
  flow/cts_post.tcl release_1.2/flow/cts_pre.tcl release_1.2/flow/cts_post.tcl release_1.2/flow/scan_order.tcl \
  tools/hold_repair.tcl flow/scan_clock.tcl flow/clock_balance.tcl flow/report_timing.tcl
r12_route_INPUTS = $(R12_RESULTS)/4_cts.odb $(R12_FLOW_CONFIG) flow/route.tcl flow/route_post.tcl flow/report_timing.tcl \
  release_1.2/flow/grt_pre.tcl tools/hold_repair.tcl
r12_eco_INPUTS = $(R12_RESULTS)/5_3_fillcell.odb $(R12_FLOW_CONFIG) $(CONSTRAINTS) $(R12_CONSTRAINTS) flow/eco.tcl \
  flow/clock_balance.tcl flow/port_buffers.tcl flow/route.tcl release_1.2/flow/route.tcl tools/hold_repair.tcl \
  flow/report_timing.tcl
r12_final_INPUTS = $(R12_RESULTS)/5_route.odb $(R12_FLOW_CONFIG)

$(STAMPS)/r12_synth.sum: $(R12_SOURCE)/design.json
$(STAMPS)/r12_floorplan.sum: $(R12_RESULTS)/1_synth.odb
$(STAMPS)/r12_place.sum: $(R12_RESULTS)/2_floorplan.odb
$(STAMPS)/r12_cts.sum: $(R12_RESULTS)/3_place.odb
$(STAMPS)/r12_route.sum: $(R12_RESULTS)/4_cts.odb
$(STAMPS)/r12_eco.sum: $(R12_RESULTS)/5_3_fillcell.odb
$(STAMPS)/r12_final.sum: $(R12_RESULTS)/5_route.odb

# SOURCES OF 1.2
r12_source: $(R12_SOURCE)/design.json

$(R12_SOURCE)/design.json: $(STAMPS)/r12_source.sum
	rm -rf $(R12_SOURCE); mkdir -p $(R12_SOURCE)
	cp -r rtl model tb $(R12_SOURCE)/
	for patch in $(R12_PATCHES); do patch -s -p1 -d $(R12_SOURCE) < $$patch || exit 1; done
	patch -s -p1 -o - design.json < eco/design.patch > $@.new
	sed -e 's#"\(rtl\|model\|tb\)/#"$(R12_SOURCE)/\1/#' $@.new > $@ && rm $@.new

# SYNTHESIS AND LAYOUT OF 1.2
r12_synth: $(R12_RESULTS)/1_2_yosys.v

$(R12_RESULTS)/1_2_yosys.v: private SYNTH_RTL = $(R12_RTL_FILES)
$(R12_RESULTS)/1_2_yosys.v: private SYNTH_NETLIST = $(R12_RESULTS)/1_2_yosys.v
$(R12_RESULTS)/1_2_yosys.v: private SYNTH_REPORTS = $(R12_REPORTS)/synth
$(R12_RESULTS)/1_2_yosys.v: private LOG_DIR = $(R12_LOGS)
$(R12_RESULTS)/1_2_yosys.v: $(STAMPS)/r12_synth.sum
	$(run_synthesis)
	echo "source $(abspath release_1.2/constraints/func.sdc)" > $(R12_RESULTS)/1_2_yosys.sdc
	@cat $(R12_REPORTS)/synth/synth_units.txt

$(R12_RESULTS)/1_synth.odb: $(R12_RESULTS)/1_2_yosys.v
	$(R12_FLOW) do-1_synth

$(R12_RESULTS)/2_floorplan.odb: $(STAMPS)/r12_floorplan.sum
	$(R12_FLOW) do-floorplan

$(R12_RESULTS)/3_place.odb: $(STAMPS)/r12_place.sum
	$(R12_FLOW) do-place

$(R12_RESULTS)/4_cts.odb: $(STAMPS)/r12_cts.sum
	$(R12_FLOW) do-cts

$(R12_RESULTS)/5_3_fillcell.odb: $(STAMPS)/r12_route.sum
	$(R12_FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc

$(R12_RESULTS)/5_route.odb: $(STAMPS)/r12_eco.sum
	$(R12_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

$(R12_RESULTS)/6_final.def: $(STAMPS)/r12_final.sum
	$(R12_FLOW) do-finish

$(R12_RESULTS)/6_final.gds: $(R12_RESULTS)/6_final.def
	$(R12_FLOW) do-gds

$(R12_RESULTS)/6_final.odb $(R12_RESULTS)/6_final.v $(R12_RESULTS)/6_final.spef: $(R12_RESULTS)/6_final.def

r12_layout: $(R12_RESULTS)/6_final.def
r12_gds: $(R12_RESULTS)/6_final.gds

# VIEWS OF 1.2
# Written and read back as for 1.0, and committed under views/1.2/.
R12_VIEWS_DIR := $(R12_RESULTS)/views

r12_views: $(R12_VIEWS_DIR)/$(DESIGN).gds

$(R12_VIEWS_DIR)/$(DESIGN).gds: private VIEWS_DIR = $(R12_VIEWS_DIR)
$(R12_VIEWS_DIR)/$(DESIGN).gds: private LOG_DIR = $(R12_LOGS)
$(R12_VIEWS_DIR)/$(DESIGN).gds: private FLOW_OVERRIDES = $(R12_FLOW_SETTINGS)
$(R12_VIEWS_DIR)/$(DESIGN).gds: $(R12_RESULTS)/6_final.def $(R12_RESULTS)/6_final.gds flow/views.tcl $(CONSTRAINTS) \
  $(R12_CONSTRAINTS)
	$(write_views)
	cp $(R12_RESULTS)/6_final.gds $@

r12_views_commit: r12_views
	mkdir -p views/1.2
	cp $(addprefix $(R12_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/1.2/

r12_views_check: private CHECK_VIEWS_DIR = $(R12_VIEWS_DIR)
r12_views_check: private RESULTS = $(R12_RESULTS)
r12_views_check: private VIEWS_CHECK_DIR = $(WORK)/r12_views_check
r12_views_check: r12_views
	$(check_views)

# CHECKS ON THE 1.2 LAYOUT
# The checks of 1.0, on the tree after it is built and on the final layout. They read the
# constraints of 1.0, which differ from those of 1.2 only in the output slew limit.
r12_checks: private CHECK_DIR = $(WORK)/r12_checks
r12_checks: $(R12_RESULTS)/6_final.def
	$(call clock_report,$(R12_RESULTS)/4_cts.odb,)
	$(call clock_report,$(R12_RESULTS)/6_final.odb,$(R12_RESULTS)/6_final.spef)
	$(call vt_share,$(R12_RESULTS)/6_final.odb)
	$(call scan_flush,$(R12_RESULTS)/6_final.v,$(R12_REPORTS)/scan_chains.txt)
	$(call exception_paths,$(R12_RESULTS)/6_final.v,$(R12_RESULTS)/6_final.spef,$(R12_REPORTS)/scan_chains.txt,$(WORK)/r12_exceptions)

r12_occ_bench: $(R12_RESULTS)/6_final.def
	$(MAKE) --no-print-directory occ_bench OCC_NETLIST=$(R12_RESULTS)/6_final.v OCC_LAYOUT=$(R12_RESULTS)/6_final.odb \
	  OCC_SPEF=$(R12_RESULTS)/6_final.spef OCC_BENCH_DIR=$(WORK)/r12_occ_bench

# The handshake registers of the crossing FIFOs have a reset in 1.2, so the check from unknown flops
# must pass here, unlike on 1.0 and 1.1.
r12_xcheck: $(R12_RESULTS)/6_final.def
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(R12_RESULTS)/6_final.v XCHECK_DIR=$(WORK)/r12_xcheck/unknown
	@for start in $(XCHECK_STARTS); do \
	  $(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(R12_RESULTS)/6_final.v XCHECK_START=$$start \
	    XCHECK_DIR=$(WORK)/r12_xcheck/$$(echo $$start | tr : _) || exit 1; \
	done

r12_equivalence: private SYNTH_RTL = $(R12_RTL_FILES)
r12_equivalence: private SYNTH_REPORTS = $(R12_REPORTS)/synth
r12_equivalence: private EQUIV_DIR = $(WORK)/r12_equivalence
r12_equivalence: $(R12_RESULTS)/6_final.def $(R12_SOURCE)/design.json
	$(call check_equivalence,$(R12_RESULTS)/6_final.v)

# The picture of 1.2 marks the hold cells (class hold, green) and the macro clock gates (class
# clock_gate, purple).
r12_picture: $(R12_RESULTS)/6_final.gds $(R12_RESULTS)/6_final.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^hold[0-9]+$$/ { print "hold", $$2, $$3 } \
	  inside && $$1 == "-" && $$2 ~ /clock_gate\.u_cell$$/ { print "clock_gate", $$2, $$3 }' \
	  $(R12_RESULTS)/6_final.def > $(R12_REPORTS)/picture_cells.txt
	PICTURE_GDS=$(R12_RESULTS)/6_final.gds PICTURE_DEF=$(R12_RESULTS)/6_final.def PICTURE_PNG=doc/images/layout_1.2.png \
	  PICTURE_CHANGES=$(R12_REPORTS)/picture_cells.txt PICTURE_START_DEF=$(R12_RESULTS)/6_final.def \
	  PICTURE_LEFS="$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" $(PYTHON_EXE) scripts/layout_picture.py

# SIGN-OFF OF RELEASE 1.2
signoff_1.2: r12_signoff

r12_function: r12_source
	signoff run $(R12_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/r12_function

r12_signoff_inputs: $(R12_RESULTS)/6_final.gds r12_source r12_views r12_views_check r12_checks r12_occ_bench r12_xcheck \
  r12_equivalence hold_buffers

r12_signoff: r12_signoff_inputs
	signoff run $(R12_CONFIG) $(SIGNOFF_ARGS)

# RELEASE 1.3: THE 1.6 GHZ GRADE
# The 1.2 implementation with core_clk at 0.625 ns. Its sources are a copy of rtl/, model/ and tb/
# with the patches of 1.1 and 1.2, then the RTL patch of 1.3 and its bench patch (core period and
# sideband divider only); its layout is the flow variant grade_1600 from synthesis on, with the
# constraints, settings and hooks under release_1.3/, so that 1.0, 1.1 and 1.2 build as before.
G16_PATCHES := $(ECO_PATCHES) release_1.2/rtl.patch release_1.3/rtl.patch release_1.3/bench.patch
G16_SOURCE := $(WORK)/grade_1600_source
G16_RESULTS := $(WORK)/results/asap7/$(DESIGN)/grade_1600
G16_REPORTS := $(WORK)/reports/asap7/$(DESIGN)/grade_1600
G16_LOGS := $(WORK)/logs/asap7/$(DESIGN)/grade_1600
G16_CONFIG := signoff/$(DESIGN)_1.3.toml
G16_RTL_FILES = $(addprefix $(G16_SOURCE)/,$(RTL_FILES))
G16_CONSTRAINTS := $(wildcard release_1.3/constraints/*.sdc)
G16_FLOW_CONFIG := release_1.3/config.mk $(FLOW_CONFIG)
G16_FLOW_SETTINGS = FLOW_VARIANT=grade_1600 DESIGN_CONFIG=$(abspath release_1.3/config.mk)
G16_FLOW = $(FLOW) $(G16_FLOW_SETTINGS)

.PHONY: g16_source g16_synth g16_layout g16_gds g16_views g16_views_check g16_views_commit g16_checks \
  g16_function g16_occ_bench g16_xcheck g16_equivalence g16_hold_buffers g16_signoff g16_signoff_inputs \
  g16_picture signoff_1.3

g16_source_INPUTS = $(eco_source_INPUTS) release_1.2/rtl.patch release_1.3/rtl.patch release_1.3/bench.patch \
  release_1.3/design.patch
g16_synth_INPUTS = $(synth_INPUTS) $(G16_PATCHES) $(G16_CONSTRAINTS)
g16_floorplan_INPUTS = $(G16_RESULTS)/1_2_yosys.v $(CONSTRAINTS) $(G16_CONSTRAINTS) $(G16_FLOW_CONFIG) flow/pins.tcl \
  flow/scan_swap.tcl release_1.3/flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/route.tcl release_1.2/flow/route.tcl tools/hold_repair.tcl
g16_place_INPUTS = $(G16_RESULTS)/2_floorplan.odb $(G16_FLOW_CONFIG) flow/scan_stitch.tcl flow/port_buffers.tcl release_1.3/flow/place_ports.tcl \
  flow/place_post.tcl flow/report_timing.tcl
g16_cts_INPUTS = $(G16_RESULTS)/3_place.odb $(G16_FLOW_CONFIG) $(CONSTRAINTS) $(G16_CONSTRAINTS) flow/cts_pre.tcl \
  flow/cts_post.tcl release_1.2/flow/cts_pre.tcl release_1.2/flow/cts_post.tcl release_1.2/flow/scan_order.tcl \
  tools/hold_repair.tcl flow/scan_clock.tcl flow/clock_balance.tcl flow/report_timing.tcl
g16_route_INPUTS = $(G16_RESULTS)/4_cts.odb $(G16_FLOW_CONFIG) flow/route.tcl flow/route_post.tcl flow/report_timing.tcl \
  release_1.2/flow/grt_pre.tcl tools/hold_repair.tcl
g16_eco_INPUTS = $(G16_RESULTS)/5_3_fillcell.odb $(G16_FLOW_CONFIG) $(CONSTRAINTS) $(G16_CONSTRAINTS) flow/eco.tcl \
  flow/clock_balance.tcl flow/port_buffers.tcl flow/route.tcl release_1.2/flow/route.tcl tools/hold_repair.tcl \
  flow/report_timing.tcl
g16_final_INPUTS = $(G16_RESULTS)/5_route.odb $(G16_FLOW_CONFIG)

$(STAMPS)/g16_synth.sum: $(G16_SOURCE)/design.json
$(STAMPS)/g16_floorplan.sum: $(G16_RESULTS)/1_synth.odb
$(STAMPS)/g16_place.sum: $(G16_RESULTS)/2_floorplan.odb
$(STAMPS)/g16_cts.sum: $(G16_RESULTS)/3_place.odb
$(STAMPS)/g16_route.sum: $(G16_RESULTS)/4_cts.odb
$(STAMPS)/g16_eco.sum: $(G16_RESULTS)/5_3_fillcell.odb
$(STAMPS)/g16_final.sum: $(G16_RESULTS)/5_route.odb

# SOURCES OF 1.3
g16_source: $(G16_SOURCE)/design.json

$(G16_SOURCE)/design.json: $(STAMPS)/g16_source.sum
	rm -rf $(G16_SOURCE); mkdir -p $(G16_SOURCE)
	cp -r rtl model tb $(G16_SOURCE)/
	for patch in $(G16_PATCHES); do patch -s -p1 -d $(G16_SOURCE) < $$patch || exit 1; done
	patch -s -p1 -o - design.json < eco/design.patch > $@.eco
	patch -s -p1 -o - $@.eco < release_1.3/design.patch > $@.new && rm $@.eco
	sed -e 's#"\(rtl\|model\|tb\)/#"$(G16_SOURCE)/\1/#' $@.new > $@ && rm $@.new

# SYNTHESIS AND LAYOUT OF 1.3
g16_synth: $(G16_RESULTS)/1_2_yosys.v

$(G16_RESULTS)/1_2_yosys.v: private SYNTH_RTL = $(G16_RTL_FILES)
$(G16_RESULTS)/1_2_yosys.v: private SYNTH_NETLIST = $(G16_RESULTS)/1_2_yosys.v
$(G16_RESULTS)/1_2_yosys.v: private SYNTH_REPORTS = $(G16_REPORTS)/synth
$(G16_RESULTS)/1_2_yosys.v: private SYNTH_SDC = release_1.3/constraints/synthesis.sdc
$(G16_RESULTS)/1_2_yosys.v: private SYNTH_SDC_DIR = /opt/signoff $(abspath constraints)
$(G16_RESULTS)/1_2_yosys.v: private LOG_DIR = $(G16_LOGS)
$(G16_RESULTS)/1_2_yosys.v: $(STAMPS)/g16_synth.sum
	$(run_synthesis)
	echo "source $(abspath release_1.3/constraints/func.sdc)" > $(G16_RESULTS)/1_2_yosys.sdc
	@cat $(G16_REPORTS)/synth/synth_units.txt

$(G16_RESULTS)/1_synth.odb: $(G16_RESULTS)/1_2_yosys.v
	$(G16_FLOW) do-1_synth

$(G16_RESULTS)/2_floorplan.odb: $(STAMPS)/g16_floorplan.sum
	$(G16_FLOW) do-floorplan

$(G16_RESULTS)/3_place.odb: $(STAMPS)/g16_place.sum
	$(G16_FLOW) do-place

$(G16_RESULTS)/4_cts.odb: $(STAMPS)/g16_cts.sum
	$(G16_FLOW) do-cts

$(G16_RESULTS)/5_3_fillcell.odb: $(STAMPS)/g16_route.sum
	$(G16_FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc

$(G16_RESULTS)/5_route.odb: $(STAMPS)/g16_eco.sum
	$(G16_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

$(G16_RESULTS)/6_final.def: $(STAMPS)/g16_final.sum
	$(G16_FLOW) do-finish

$(G16_RESULTS)/6_final.gds: $(G16_RESULTS)/6_final.def
	$(G16_FLOW) do-gds

$(G16_RESULTS)/6_final.odb $(G16_RESULTS)/6_final.v $(G16_RESULTS)/6_final.spef: $(G16_RESULTS)/6_final.def

g16_layout: $(G16_RESULTS)/6_final.def
g16_gds: $(G16_RESULTS)/6_final.gds

# VIEWS OF 1.3
# Written and read back as for 1.0, and committed under views/1.3/.
G16_VIEWS_DIR := $(G16_RESULTS)/views

g16_views: $(G16_VIEWS_DIR)/$(DESIGN).gds

$(G16_VIEWS_DIR)/$(DESIGN).gds: private VIEWS_DIR = $(G16_VIEWS_DIR)
$(G16_VIEWS_DIR)/$(DESIGN).gds: private LOG_DIR = $(G16_LOGS)
$(G16_VIEWS_DIR)/$(DESIGN).gds: private FLOW_OVERRIDES = $(G16_FLOW_SETTINGS)
$(G16_VIEWS_DIR)/$(DESIGN).gds: $(G16_RESULTS)/6_final.def $(G16_RESULTS)/6_final.gds flow/views.tcl $(CONSTRAINTS) \
  $(G16_CONSTRAINTS)
	$(write_views)
	cp $(G16_RESULTS)/6_final.gds $@

g16_views_commit: g16_views
	mkdir -p views/1.3
	cp $(addprefix $(G16_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/1.3/

g16_views_check: private CHECK_VIEWS_DIR = $(G16_VIEWS_DIR)
g16_views_check: private RESULTS = $(G16_RESULTS)
g16_views_check: private VIEWS_CHECK_DIR = $(WORK)/g16_views_check
g16_views_check: g16_views
	$(check_views)

# CHECKS ON THE 1.3 LAYOUT
# The checks of 1.0, on the tree after it is built and on the final layout, with the constraints
# of 1.3: the exceptions are read back at the 0.625 ns period.
g16_checks: private CHECK_DIR = $(WORK)/g16_checks
g16_checks: private CHECK_SDC_DIR = $(abspath release_1.3/constraints)
g16_checks: $(G16_RESULTS)/6_final.def
	$(call clock_report,$(G16_RESULTS)/4_cts.odb,)
	$(call clock_report,$(G16_RESULTS)/6_final.odb,$(G16_RESULTS)/6_final.spef)
	$(call vt_share,$(G16_RESULTS)/6_final.odb)
	$(call scan_flush,$(G16_RESULTS)/6_final.v,$(G16_REPORTS)/scan_chains.txt)
	$(call exception_paths,$(G16_RESULTS)/6_final.v,$(G16_RESULTS)/6_final.spef,$(G16_REPORTS)/scan_chains.txt,$(WORK)/g16_exceptions)

# The OCC bench of 1.3 runs the core OCC at 0.625 ns. Sixteen such periods make one scan_clk
# period exactly, so the phase of core_clk at a scan_clk fall never moves. The sweep places each
# control change at a set offset after a scan_clk fall and then at a set phase of core_clk, and
# waits for a later fall when that lands past the latest change; with the delayed views' window of
# 0.1 to 0.9 ns some of its steps can then never be placed, and those two runs end at the bench's
# watchdog (run r15f). They stay in as listed misses: the target passes when every one of the 46
# runs gives its row and no run but those two fails.
G16_OCC_UNITS := core:0.625:core_clk:core_rst_n rx:1.6:rx_clk:rx_rst_n
G16_OCC_LISTED := core:sdf:sweep core:sdf_fast:sweep

# The OCC faults of 1.3 run every case of the bench but those two, which fail without a fault.
G16_OCC_FAULT_CASES := \
  "rtl capture random 11" "rtl capture ones 12" "rtl powerup random 13" "rtl powerup ones 14" \
  "rtl sweep random 15" \
  "gate capture random 21" "gate capture ones 22" "gate powerup random 23" "gate powerup ones 24" \
  "gate powerup zeros 25" "gate sweep random 26" \
  "sdf capture random 31" "sdf capture ones 32" "sdf powerup random 33" "sdf powerup ones 34" \
  "sdf powerup zeros 35" \
  "sdf_fast capture random 41" "sdf_fast capture ones 42" "sdf_fast powerup random 43" \
  "sdf_fast powerup ones 44" "sdf_fast powerup zeros 45"

.PHONY: g16_occ_faults
g16_occ_faults: $(OCC_NETLIST) $(OCC_LAYOUT) $(OCC_SPEF)
	$(MAKE) --no-print-directory occ_bench OCC_UNITS="$(G16_OCC_UNITS)" OCC_CASES='$(G16_OCC_FAULT_CASES)'

g16_occ_bench: $(G16_RESULTS)/6_final.def
	@-$(MAKE) --no-print-directory occ_bench OCC_NETLIST=$(G16_RESULTS)/6_final.v OCC_LAYOUT=$(G16_RESULTS)/6_final.odb \
	  OCC_SPEF=$(G16_RESULTS)/6_final.spef OCC_BENCH_DIR=$(WORK)/g16_occ_bench OCC_UNITS="$(G16_OCC_UNITS)" \
	  > $(WORK)/g16_occ_bench.log 2>&1
	@grep -E '^(occ |core |rx   )' $(WORK)/g16_occ_bench.log
	@rows=$$(grep -cE '^(core|rx) +(rtl|gate|sdf|sdf_fast) ' $(WORK)/g16_occ_bench.log); \
	failed=$$(awk '$$1 ~ /^(core|rx)$$/ && $$NF == "FAIL" { print $$1 ":" $$2 ":" $$3 }' $(WORK)/g16_occ_bench.log | sort | xargs); \
	listed="$$(echo $(G16_OCC_LISTED) | tr ' ' '\n' | sort | xargs)"; \
	echo "occ_bench: $$rows of 46 rows; failed: $${failed:-none}; listed misses: $$listed"; \
	unlisted=""; for run in $$failed; do case " $$listed " in *" $$run "*) ;; *) unlisted="$$unlisted $$run";; esac; done; \
	missing=$$(grep -c 'cannot run, missing' $(WORK)/g16_occ_bench.log); \
	if [ $$missing -ne 0 ]; then echo "occ_bench: FAIL: $$missing runs could not be made"; exit 1; fi; \
	if [ $$rows -eq 46 ] && [ -z "$$unlisted" ]; then \
	  echo "occ_bench: pass$${failed:+ with the listed misses}"; else echo "occ_bench: FAIL$${unlisted:+, unlisted:$$unlisted}"; exit 1; fi

# As on 1.2, the check from unknown flops must pass here.
g16_xcheck: $(G16_RESULTS)/6_final.def
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(G16_RESULTS)/6_final.v XCHECK_DIR=$(WORK)/g16_xcheck/unknown

	@for start in $(XCHECK_STARTS); do \
	  $(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(G16_RESULTS)/6_final.v XCHECK_START=$$start \
	    XCHECK_DIR=$(WORK)/g16_xcheck/$$(echo $$start | tr : _) || exit 1; \
	done

g16_equivalence: private SYNTH_RTL = $(G16_RTL_FILES)
g16_equivalence: private SYNTH_REPORTS = $(G16_REPORTS)/synth
g16_equivalence: private EQUIV_DIR = $(WORK)/g16_equivalence
g16_equivalence: $(G16_RESULTS)/6_final.def $(G16_SOURCE)/design.json
	$(call check_equivalence,$(G16_RESULTS)/6_final.v)

# The picture of 1.3 marks the hold cells (class hold, green), the macro clock gates (class
# clock_gate, purple) and the output registers placed at their pins (class port_register, orange),
# which the placement log of the grade lists.
g16_picture: $(G16_RESULTS)/6_final.gds $(G16_RESULTS)/6_final.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^hold[0-9]+$$/ { print "hold", $$2, $$3 } \
	  inside && $$1 == "-" && $$2 ~ /clock_gate\.u_cell$$/ { print "clock_gate", $$2, $$3 }' \
	  $(G16_RESULTS)/6_final.def > $(G16_REPORTS)/picture_cells.txt
	sed 's/^/port_register /' $(G16_REPORTS)/port_registers.txt >> $(G16_REPORTS)/picture_cells.txt
	PICTURE_GDS=$(G16_RESULTS)/6_final.gds PICTURE_DEF=$(G16_RESULTS)/6_final.def PICTURE_PNG=doc/images/layout_1.3.png \
	  PICTURE_CHANGES=$(G16_REPORTS)/picture_cells.txt PICTURE_START_DEF=$(G16_RESULTS)/6_final.def \
	  PICTURE_LEFS="$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" $(PYTHON_EXE) scripts/layout_picture.py

# SIGN-OFF OF RELEASE 1.3
signoff_1.3: g16_signoff

g16_function: g16_source
	signoff run $(G16_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/g16_function

g16_signoff_inputs: $(G16_RESULTS)/6_final.gds g16_source g16_views g16_views_check g16_checks g16_occ_bench g16_xcheck \
  g16_equivalence hold_buffers_1.3

g16_signoff: g16_signoff_inputs
	signoff run $(G16_CONFIG) $(SIGNOFF_ARGS)

# RECOVERY REPORT
# Power by group and domain from sign-off's power table and activity, cells and area by class, hold
# buffers by endpoint class and macro accesses, for the final layout of 1.1 and of 1.2. The hold
# buffers of 1.2 are held to at most 2,600 in all and 300 on the receive inputs, unless
# signoff/pending lists the limit as open.
RECOVERY_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
RECOVERY_MACRO_MW := fakeram_256x128=5.0 fakeram_256x64=3.0 fakeram7_256x34=2.0 fakeregfile_32x46=1.0
HOLD_LIMITS := --hold-max 2600 --receive-hold-max 300 --pending signoff/pending --pending-prefix hold_buffers_1.2
HOLD_LIMITS_1.3 := --hold-max 2600 --receive-hold-max 300 --pending signoff/pending --pending-prefix hold_buffers_1.3

# $(1) results folder, $(2) sign-off folder or empty, $(3) report name, $(4) more arguments
define recovery_report
	python3 scripts/recovery_report.py --netlist $(1)/6_final.v --def $(1)/6_final.def --lef $(RECOVERY_LEFS) \
	  $(if $(2),--power $(2)/power/instances.tsv --activity $(2)/activity/activity.tcl --figures $(2)/report.json) \
	  $(addprefix --macro-mw ,$(RECOVERY_MACRO_MW)) --json $(WORK)/$(3).json $(4) > $(WORK)/$(3).txt; \
	status=$$?; grep '^recovery_report:' $(WORK)/$(3).txt; exit $$status
endef

.PHONY: hold_buffers recovery_reports
hold_buffers: $(R12_RESULTS)/6_final.def
	$(call recovery_report,$(R12_RESULTS),,hold_buffers_1.2,$(HOLD_LIMITS))

recovery_reports:
	$(call recovery_report,$(ECO_RESULTS),$(BUILD)/signoff/usb4_decode_eco,recovery_1.1,)
	$(call recovery_report,$(R12_RESULTS),$(BUILD)/signoff/usb4_decode_1.2,recovery_1.2,$(HOLD_LIMITS))
	$(call recovery_report,$(G16_RESULTS),$(BUILD)/signoff/usb4_decode_1.3,recovery_1.3,$(HOLD_LIMITS_1.3))
	$(call recovery_report,$(FS14_RESULTS),$(BUILD)/signoff/usb4_decode_1.4,recovery_1.4,$(HOLD_LIMITS_1.4))

# The hold buffers of 1.3 are held to the same limits as those of 1.2.
.PHONY: hold_buffers_1.3
hold_buffers_1.3: $(G16_RESULTS)/6_final.def
	$(call recovery_report,$(G16_RESULTS),,hold_buffers_1.3,$(HOLD_LIMITS_1.3))

# SPEED REPORT
# Setup by path group and unit, the worst paths with depth, cell and wire delay and Vt, the context
# loop by register, port paths against their budgets, OCC paths and hold at FF, of a routed layout
# with sign-off's parasitics and the constraints of 1.3, one session a mode and corner.
# $(1) results folder, $(2) sign-off folder, $(3) report name
SPEED_RUNS := func:slow:SS capture:slow:SS shift:slow:SS func:fast:FF capture:fast:FF shift:fast:FF
define speed_report
	@rm -rf $(WORK)/$(3); mkdir -p $(WORK)/$(3)
	@for run in $(SPEED_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  SPEED_LAYOUT=$(abspath $(1))/6_final.odb SPEED_SPEF=$(abspath $(2))/parasitics/$$3.spef \
	    SPEED_SDC=$(abspath release_1.3/constraints)/$$1.sdc SPEED_MODE=$$1 SPEED_CORNER=$$2 SPEED_SLACK_MAX=20 \
	    SPEED_OUT=$(abspath $(WORK)/$(3))/$${1}_$$2.txt $(LAYPNR) -exit -no_init -threads 2 scripts/speed_paths.tcl \
	    > $(WORK)/$(3)/$${1}_$$2.log 2>&1 & \
	done; wait
	python3 scripts/speed_report.py --period 625 --setup $(foreach mode,func capture shift,$(WORK)/$(3)/$(mode)_slow.txt) \
	  --hold $(foreach mode,func capture shift,$(WORK)/$(3)/$(mode)_fast.txt) --json $(WORK)/$(3).json > $(WORK)/$(3).txt; \
	status=$$?; head -1 $(WORK)/$(3).txt; exit $$status
endef

.PHONY: speed_report_1.2 speed_report_1.3 speed_report_1.4
speed_report_1.2:
	$(call speed_report,$(R12_RESULTS),$(BUILD)/signoff/usb4_decode_1.2,speed_1.2)

speed_report_1.3:
	$(call speed_report,$(G16_RESULTS),$(BUILD)/signoff/usb4_decode_1.3,speed_1.3)

speed_report_1.4:
	$(call speed_report,$(FS14_RESULTS),$(BUILD)/signoff/usb4_decode_1.4,speed_1.4)

# LATE-RESOLUTION PROBE OF 1.3
# The [[extra_bench]] runs of the 1.3 configuration on the 1.3 sources at the bench's own
# synchronizer-model window (0.45 ns in the 1.3 bench copy) and at others, by the simulator
# (runs/r18_late_resolution.rst, runs/r20_late_resolution_fix.rst). It gives figures, not a verdict,
# and is not part of make signoff or make ci; it fails only when a run cannot be made or read.
# LATE_PROBE_PATCH names an experiment applied to the copy first: release_1.3/probes/write_stage.patch
# applies to the 1.3 sources; run r18 ran it, and the falling-edge write pointer that 1.3 now has,
# on the sources of commit 52e9f9a.
LATE_PROBE_WINDOWS ?= default,0.12,0.13,0.35,0.39,0.41,0.45,0.55,0.6
LATE_PROBE_JOBS ?= 4
LATE_PROBE_DIR := $(WORK)/late_probe_1.3
LATE_PROBE_NAME ?= $(if $(LATE_PROBE_PATCH),$(basename $(notdir $(LATE_PROBE_PATCH))),grade_1600)

.PHONY: late_probe_1.3
late_probe_1.3: g16_source
	@mkdir -p $(LATE_PROBE_DIR)
	@python3 tools/late_probe.py --config signoff/usb4_decode_1.3.toml --source $(G16_SOURCE) \
	  --work $(LATE_PROBE_DIR) --name $(LATE_PROBE_NAME) $(if $(LATE_PROBE_PATCH),--patch $(LATE_PROBE_PATCH)) \
	  --windows $(LATE_PROBE_WINDOWS) --jobs $(LATE_PROBE_JOBS) > $(LATE_PROBE_DIR)/$(LATE_PROBE_NAME).txt; \
	  status=$$?; cat $(LATE_PROBE_DIR)/$(LATE_PROBE_NAME).txt; exit $$status

# SURVIVING MUTANTS
# Each mutant that sign-off's mutant runs leave alive is planted by hand (tests/survivors/) and run
# against the test meant to catch it: a late-resolution bench run or a unit bench of tests/units.
# The test must pass on the release's sources and fail on the patched copy. 1.0 and 1.1 hold three
# of the four (the register files' read clock gates came with 1.2); 1.2 to 1.4 hold all four.
SURVIVOR_JOBS ?= 4

.PHONY: survivors survivors_1.0 survivors_1.1 survivors_1.2 survivors_1.3 survivors_1.4
survivors: survivors_1.0 survivors_1.1 survivors_1.2 survivors_1.3 survivors_1.4

survivors_1.0:
	@mkdir -p $(WORK)
	python3 tools/survivor_tests.py --cases tests/survivors/cases.toml --release 1.0 --config signoff/$(DESIGN).toml \
	  --source . --work $(WORK)/survivors_1.0 --jobs $(SURVIVOR_JOBS)

survivors_1.1: eco_source
	python3 tools/survivor_tests.py --cases tests/survivors/cases.toml --release 1.1 --config $(ECO_CONFIG) \
	  --source $(ECO_SOURCE) --work $(WORK)/survivors_1.1 --jobs $(SURVIVOR_JOBS)

survivors_1.2: r12_source
	python3 tools/survivor_tests.py --cases tests/survivors/cases.toml --release 1.2 --config $(R12_CONFIG) \
	  --source $(R12_SOURCE) --work $(WORK)/survivors_1.2 --jobs $(SURVIVOR_JOBS)

survivors_1.3: g16_source
	python3 tools/survivor_tests.py --cases tests/survivors/cases.toml --release 1.3 --config $(G16_CONFIG) \
	  --source $(G16_SOURCE) --work $(WORK)/survivors_1.3 --jobs $(SURVIVOR_JOBS)

survivors_1.4: fs14_source
	python3 tools/survivor_tests.py --cases tests/survivors/cases.toml --release 1.4 --config $(FS14_CONFIG) \
	  --source $(FS14_SOURCE) --work $(WORK)/survivors_1.4 --jobs $(SURVIVOR_JOBS)

# REPAIRS OF 1.4
# Each defect that release 1.4 repairs is planted back into a copy of the 1.4 sources
# (tests/repairs/), and its test must pass on the sources and fail on the copy.
.PHONY: repairs_1.4
repairs_1.4: fs14_source
	python3 tools/survivor_tests.py --cases tests/repairs/cases.toml --release 1.4 --config $(FS14_CONFIG) \
	  --source $(FS14_SOURCE) --work $(WORK)/repairs_1.4 --jobs $(SURVIVOR_JOBS)

# FALLING-EDGE REPORT OF 1.3
# The plain falling-edge flops of the 1.3 layout with their leaves, room, chains, loads and slack
# (scripts/scan_eco_report.tcl), with the parasitics of the 1.3 sign-off, one session a corner.
SCAN_REPORT_DIR := $(WORK)/scan_report_1.3

.PHONY: scan_report_1.3
scan_report_1.3: $(G16_RESULTS)/6_final.def
	@rm -rf $(SCAN_REPORT_DIR); mkdir -p $(SCAN_REPORT_DIR)
	@for run in slow:SS fast:FF; do \
	  corner=$${run%:*}; REPORT_LAYOUT=$(abspath $(G16_RESULTS))/6_final.odb \
	    REPORT_SPEF=$(abspath $(BUILD))/signoff/usb4_decode_1.3/parasitics/$${run#*:}.spef \
	    REPORT_SDC=$(abspath release_1.3/constraints)/func.sdc REPORT_CORNER=$$corner \
	    REPORT_CHAINS=$(abspath $(G16_REPORTS))/scan_chains.txt REPORT_OUT=$(abspath $(SCAN_REPORT_DIR))/$$corner.txt \
	    $(LAYPNR) -exit -no_init -threads 2 scripts/scan_eco_report.tcl > $(SCAN_REPORT_DIR)/$$corner.log 2>&1 & \
	done; wait
	@for corner in slow fast; do \
	  grep -q '^scan_eco_report: done' $(SCAN_REPORT_DIR)/$$corner.log \
	    || { tail -5 $(SCAN_REPORT_DIR)/$$corner.log; echo "scan_report: FAIL: $$corner"; exit 1; }; \
	done
	@{ echo "# generated by scripts/scan_eco_report.tcl (make scan_report_1.3), slow corner then fast corner"; \
	  cat $(SCAN_REPORT_DIR)/slow.txt $(SCAN_REPORT_DIR)/fast.txt; } > $(SCAN_REPORT_DIR)/scan_report_1.3.txt
	@sed -n '/^@@ units/,/^@@ scan_enable/p' $(SCAN_REPORT_DIR)/slow.txt

# RELEASE 1.4: FULL SCAN OF THE 1.6 GHZ GRADE
# The sources of 1.3 with the 1.4 RTL, model and bench patches. The layout is the flow of 1.3 from
# synthesis on (flow variant base_1_4, settings, hooks and constraints of 1.3), and then a scan ECO
# on its final layout (flow variant full_scan): each plain falling-edge flop becomes its scan twin
# in place and the twins lead the two rx_clk chains.
FS14_PATCHES := $(G16_PATCHES) release_1.4/rtl.patch release_1.4/model.patch release_1.4/bench.patch
FS14_SOURCE := $(WORK)/full_scan_source
FS14_RESULTS := $(WORK)/results/asap7/$(DESIGN)/full_scan
FS14_REPORTS := $(WORK)/reports/asap7/$(DESIGN)/full_scan
FS14_LOGS := $(WORK)/logs/asap7/$(DESIGN)/full_scan
FS14_CONFIG := signoff/$(DESIGN)_1.4.toml
FS14_RTL_FILES = $(addprefix $(FS14_SOURCE)/,$(RTL_FILES))
FS14_FLOW_SETTINGS = FLOW_VARIANT=full_scan DESIGN_CONFIG=$(abspath release_1.3/config.mk)
FS14_FLOW = $(FLOW) $(FS14_FLOW_SETTINGS)
B14_RESULTS := $(WORK)/results/asap7/$(DESIGN)/base_1_4
B14_REPORTS := $(WORK)/reports/asap7/$(DESIGN)/base_1_4
B14_LOGS := $(WORK)/logs/asap7/$(DESIGN)/base_1_4
B14_FLOW_SETTINGS = FLOW_VARIANT=base_1_4 DESIGN_CONFIG=$(abspath release_1.3/config.mk)
B14_FLOW = $(FLOW) $(B14_FLOW_SETTINGS)

.PHONY: fs14_source fs14_layout fs14_gds b14_synth b14_layout

fs14_source_INPUTS = $(g16_source_INPUTS) release_1.4/rtl.patch release_1.4/model.patch release_1.4/bench.patch
b14_synth_INPUTS = $(FS14_RTL_FILES) $(CONSTRAINTS) $(G16_CONSTRAINTS) tools/synth.tcl
b14_floorplan_INPUTS = $(subst $(G16_RESULTS)/,$(B14_RESULTS)/,$(g16_floorplan_INPUTS))
b14_place_INPUTS = $(subst $(G16_RESULTS)/,$(B14_RESULTS)/,$(g16_place_INPUTS))
b14_cts_INPUTS = $(subst $(G16_RESULTS)/,$(B14_RESULTS)/,$(g16_cts_INPUTS))
b14_route_INPUTS = $(subst $(G16_RESULTS)/,$(B14_RESULTS)/,$(g16_route_INPUTS))
b14_eco_INPUTS = $(subst $(G16_RESULTS)/,$(B14_RESULTS)/,$(g16_eco_INPUTS))
b14_final_INPUTS = $(B14_RESULTS)/5_route.odb $(G16_FLOW_CONFIG)
fs14_layout_INPUTS = $(B14_RESULTS)/6_final.odb $(B14_RESULTS)/6_final.sdc $(B14_REPORTS)/scan_chains.txt \
  $(G16_FLOW_CONFIG) $(CONSTRAINTS) $(G16_CONSTRAINTS) flow/scan_eco.tcl flow/eco_routing.tcl flow/report_timing.tcl
fs14_final_INPUTS = $(FS14_RESULTS)/5_route.odb $(G16_FLOW_CONFIG)

$(STAMPS)/b14_synth.sum: $(FS14_SOURCE)/design.json
$(STAMPS)/b14_floorplan.sum: $(B14_RESULTS)/1_synth.odb
$(STAMPS)/b14_place.sum: $(B14_RESULTS)/2_floorplan.odb
$(STAMPS)/b14_cts.sum: $(B14_RESULTS)/3_place.odb
$(STAMPS)/b14_route.sum: $(B14_RESULTS)/4_cts.odb
$(STAMPS)/b14_eco.sum: $(B14_RESULTS)/5_3_fillcell.odb
$(STAMPS)/b14_final.sum: $(B14_RESULTS)/5_route.odb
$(STAMPS)/fs14_layout.sum: $(B14_RESULTS)/6_final.def
$(STAMPS)/fs14_final.sum: $(FS14_RESULTS)/5_route.odb

# SOURCES OF 1.4
fs14_source: $(FS14_SOURCE)/design.json

$(FS14_SOURCE)/design.json: $(STAMPS)/fs14_source.sum
	rm -rf $(FS14_SOURCE); mkdir -p $(FS14_SOURCE)
	cp -r rtl model tb $(FS14_SOURCE)/
	for patch in $(FS14_PATCHES); do patch -s -p1 -d $(FS14_SOURCE) < $$patch || exit 1; done
	patch -s -p1 -o - design.json < eco/design.patch > $@.eco
	patch -s -p1 -o - $@.eco < release_1.3/design.patch > $@.new && rm $@.eco
	sed -e 's#"\(rtl\|model\|tb\)/#"$(FS14_SOURCE)/\1/#' $@.new > $@ && rm $@.new

# SYNTHESIS AND LAYOUT OF THE 1.4 LOGIC
# As for 1.3 (g16_synth to g16_layout), on the 1.4 sources.
b14_synth: $(B14_RESULTS)/1_2_yosys.v

$(B14_RESULTS)/1_2_yosys.v: private SYNTH_RTL = $(FS14_RTL_FILES)
$(B14_RESULTS)/1_2_yosys.v: private SYNTH_NETLIST = $(B14_RESULTS)/1_2_yosys.v
$(B14_RESULTS)/1_2_yosys.v: private SYNTH_REPORTS = $(B14_REPORTS)/synth
$(B14_RESULTS)/1_2_yosys.v: private SYNTH_SDC = release_1.3/constraints/synthesis.sdc
$(B14_RESULTS)/1_2_yosys.v: private SYNTH_SDC_DIR = /opt/signoff $(abspath constraints)
$(B14_RESULTS)/1_2_yosys.v: private LOG_DIR = $(B14_LOGS)
$(B14_RESULTS)/1_2_yosys.v: $(STAMPS)/b14_synth.sum
	$(run_synthesis)
	echo "source $(abspath release_1.3/constraints/func.sdc)" > $(B14_RESULTS)/1_2_yosys.sdc
	@cat $(B14_REPORTS)/synth/synth_units.txt

$(B14_RESULTS)/1_synth.odb: $(B14_RESULTS)/1_2_yosys.v
	$(B14_FLOW) do-1_synth

$(B14_RESULTS)/2_floorplan.odb: $(STAMPS)/b14_floorplan.sum
	$(B14_FLOW) do-floorplan

$(B14_RESULTS)/3_place.odb: $(STAMPS)/b14_place.sum
	$(B14_FLOW) do-place

$(B14_RESULTS)/4_cts.odb: $(STAMPS)/b14_cts.sum
	$(B14_FLOW) do-cts

$(B14_RESULTS)/5_3_fillcell.odb: $(STAMPS)/b14_route.sum
	$(B14_FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc

$(B14_RESULTS)/5_route.odb: $(STAMPS)/b14_eco.sum
	$(B14_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

$(B14_RESULTS)/6_final.def: $(STAMPS)/b14_final.sum
	$(B14_FLOW) do-finish

$(B14_RESULTS)/6_final.odb $(B14_RESULTS)/6_final.sdc $(B14_RESULTS)/6_final.v: $(B14_RESULTS)/6_final.def
$(B14_REPORTS)/scan_chains.txt: $(B14_RESULTS)/3_place.odb

b14_layout: $(B14_RESULTS)/6_final.def

# SCAN ECO
# Setup is repaired up to 20 ps, more than half of what 1.3 left at sign-off (+34.6 ps), and hold up
# to the 6 ps margin of 1.3.
FS14_SETUP_MARGIN := 20
fs14_layout_SETTINGS = ECO_SETUP_MARGIN=$(FS14_SETUP_MARGIN)

fs14_layout: $(FS14_RESULTS)/6_final.def

$(FS14_RESULTS)/5_route.odb: $(STAMPS)/fs14_layout.sum
	mkdir -p $(FS14_RESULTS) $(FS14_REPORTS) $(FS14_LOGS)
	cp $(B14_RESULTS)/6_final.sdc $(FS14_RESULTS)/5_route.sdc
	$(FS14_FLOW) run RUN_SCRIPT=$(abspath flow/scan_eco.tcl) RUN_LOG_NAME_STEM=5_4_scan_eco \
	  ECO_START_ODB=$(abspath $(B14_RESULTS))/6_final.odb ECO_START_SDC=$(abspath $(B14_RESULTS))/6_final.sdc \
	  ECO_START_CHAINS=$(abspath $(B14_REPORTS))/scan_chains.txt ECO_SETUP_MARGIN=$(FS14_SETUP_MARGIN) \
	  > /dev/null 2>&1 || { tail -30 $(FS14_LOGS)/5_4_scan_eco.log; exit 1; }
	@grep -E '^(Scan ECO|ECO scan_eco)' $(FS14_LOGS)/5_4_scan_eco.log

$(FS14_RESULTS)/6_final.def: $(STAMPS)/fs14_final.sum
	$(FS14_FLOW) do-finish

$(FS14_RESULTS)/6_final.gds: $(FS14_RESULTS)/6_final.def
	$(FS14_FLOW) do-gds

$(FS14_RESULTS)/6_final.odb $(FS14_RESULTS)/6_final.v $(FS14_RESULTS)/6_final.spef: $(FS14_RESULTS)/6_final.def

fs14_gds: $(FS14_RESULTS)/6_final.gds

# VIEWS OF 1.4
# Written and read back as for 1.3, and committed under views/1.4/ with the scan chain description.
FS14_VIEWS_DIR := $(FS14_RESULTS)/views

.PHONY: fs14_views fs14_views_check fs14_views_commit fs14_checks fs14_occ_bench fs14_occ_faults fs14_xcheck \
  fs14_equivalence fs14_function fs14_picture fs14_signoff fs14_signoff_inputs hold_buffers_1.4 signoff_1.4

fs14_views: $(FS14_VIEWS_DIR)/$(DESIGN).gds

$(FS14_VIEWS_DIR)/$(DESIGN).gds: private VIEWS_DIR = $(FS14_VIEWS_DIR)
$(FS14_VIEWS_DIR)/$(DESIGN).gds: private LOG_DIR = $(FS14_LOGS)
$(FS14_VIEWS_DIR)/$(DESIGN).gds: private FLOW_OVERRIDES = $(FS14_FLOW_SETTINGS)
$(FS14_VIEWS_DIR)/$(DESIGN).gds: $(FS14_RESULTS)/6_final.def $(FS14_RESULTS)/6_final.gds flow/views.tcl $(CONSTRAINTS) \
  $(G16_CONSTRAINTS) scripts/scan_chain_view.py
	$(write_views)
	$(call scan_chain_view,$(FS14_RESULTS)/6_final.v,$(FS14_RESULTS)/6_final.def,$(FS14_VIEWS_DIR)/scan_chains.txt)
	cp $(FS14_RESULTS)/6_final.gds $@

fs14_views_commit: fs14_views
	mkdir -p views/1.4
	cp $(addprefix $(FS14_VIEWS_DIR)/,$(COMMITTED_VIEWS) scan_chains.txt) views/1.4/

fs14_views_check: private CHECK_VIEWS_DIR = $(FS14_VIEWS_DIR)
fs14_views_check: private RESULTS = $(FS14_RESULTS)
fs14_views_check: private VIEWS_CHECK_DIR = $(WORK)/fs14_views_check
fs14_views_check: fs14_views
	$(check_views)

# CHECKS ON THE 1.4 LAYOUT
# The checks of 1.3: the tree after it is built in the 1.4 flow, and the final layout, whose tree is
# that tree with the twins on its leaves. The scan flush runs the 1.4 bench copy and holds the traced
# chains to the committed chain description.
fs14_checks: private CHECK_DIR = $(WORK)/fs14_checks
fs14_checks: private CHECK_SDC_DIR = $(abspath release_1.3/constraints)
fs14_checks: $(FS14_RESULTS)/6_final.def fs14_source
	$(call clock_report,$(B14_RESULTS)/4_cts.odb,)
	$(call clock_report,$(FS14_RESULTS)/6_final.odb,$(FS14_RESULTS)/6_final.spef)
	$(call vt_share,$(FS14_RESULTS)/6_final.odb)
	$(call scan_flush,$(FS14_RESULTS)/6_final.v,$(FS14_REPORTS)/scan_chains.txt,$(FS14_SOURCE),views/1.4/scan_chains.txt)
	$(call exception_paths,$(FS14_RESULTS)/6_final.v,$(FS14_RESULTS)/6_final.spef,$(FS14_REPORTS)/scan_chains.txt,$(WORK)/fs14_exceptions)

# The OCC bench of 1.4 runs the core OCC at 0.625 ns with the bench of the 1.4 sources. Sixteen such
# periods make one scan_clk period exactly, so the phase of core_clk at a scan_clk fall never moves
# by itself; the sweep of 1.4 stretches one core_clk low phase before each session, in functional
# mode, and places every step inside the delayed views' window of 0.1 to 0.9 ns. All 46 runs must
# give their row and pass, and none is listed. The OCC faults of 1.4 run every case of the bench.
fs14_occ_bench: $(FS14_RESULTS)/6_final.def fs14_source
	$(MAKE) --no-print-directory occ_bench OCC_NETLIST=$(FS14_RESULTS)/6_final.v OCC_LAYOUT=$(FS14_RESULTS)/6_final.odb \
	  OCC_SPEF=$(FS14_RESULTS)/6_final.spef OCC_BENCH_DIR=$(WORK)/fs14_occ_bench OCC_UNITS="$(G16_OCC_UNITS)" \
	  OCC_TB=$(FS14_SOURCE)/tb/occ_tb.sv

fs14_occ_faults: fs14_source $(OCC_NETLIST) $(OCC_LAYOUT) $(OCC_SPEF)
	$(MAKE) --no-print-directory occ_bench OCC_UNITS="$(G16_OCC_UNITS)" OCC_TB=$(FS14_SOURCE)/tb/occ_tb.sv

fs14_xcheck: $(FS14_RESULTS)/6_final.def
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FS14_RESULTS)/6_final.v XCHECK_DIR=$(WORK)/fs14_xcheck/unknown
	@for start in $(XCHECK_STARTS); do \
	  $(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FS14_RESULTS)/6_final.v XCHECK_START=$$start \
	    XCHECK_DIR=$(WORK)/fs14_xcheck/$$(echo $$start | tr : _) || exit 1; \
	done

# The netlist of 1.4 is proved against the sources of 1.4.
fs14_equivalence: private SYNTH_RTL = $(FS14_RTL_FILES)
fs14_equivalence: private SYNTH_REPORTS = $(B14_REPORTS)/synth
fs14_equivalence: private EQUIV_DIR = $(WORK)/fs14_equivalence
fs14_equivalence: $(FS14_RESULTS)/6_final.def $(FS14_SOURCE)/design.json
	$(call check_equivalence,$(FS14_RESULTS)/6_final.v)

# The hold cells of 1.4 are held to the limits of 1.2 and 1.3.
HOLD_LIMITS_1.4 := --hold-max 2600 --receive-hold-max 300 --pending signoff/pending --pending-prefix hold_buffers_1.4

hold_buffers_1.4: $(FS14_RESULTS)/6_final.def
	$(call recovery_report,$(FS14_RESULTS),,hold_buffers_1.4,$(HOLD_LIMITS_1.4))

# The picture of 1.4 marks the scan twins (class scan_twin, blue) and the buffers and hold cells
# that the ECO added (class added, green).
fs14_picture: $(FS14_RESULTS)/6_final.gds $(FS14_RESULTS)/6_final.def
	awk '$$1 == "swapped" { print "scan_twin", $$2, $$3 } $$1 == "added" { print "added", $$2, $$3 }' \
	  $(FS14_REPORTS)/scan_eco_cells.txt > $(FS14_REPORTS)/picture_cells.txt
	PICTURE_GDS=$(FS14_RESULTS)/6_final.gds PICTURE_DEF=$(FS14_RESULTS)/6_final.def PICTURE_PNG=doc/images/layout_1.4.png \
	  PICTURE_CHANGES=$(FS14_REPORTS)/picture_cells.txt PICTURE_START_DEF=$(B14_RESULTS)/6_final.def \
	  PICTURE_LEFS="$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" $(PYTHON_EXE) scripts/layout_picture.py

# SIGN-OFF OF RELEASE 1.4
signoff_1.4: fs14_signoff

fs14_function: fs14_source
	signoff run $(FS14_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/fs14_function

# The mixed-edge chain cases run on the 1.4 netlist with the 1.4 bench copy: the flush must pass with
# the falling-edge flops at a chain's head and fail with one after a rising-edge flop.
.PHONY: fs14_scan_cases
fs14_scan_cases: $(FS14_RESULTS)/6_final.def fs14_source
	$(MAKE) --no-print-directory scan_cases SCAN_CASE_NETLIST=$(FS14_RESULTS)/6_final.v SCAN_CASE_BENCH=$(FS14_SOURCE)

fs14_signoff_inputs: $(FS14_RESULTS)/6_final.gds fs14_source fs14_views fs14_views_check fs14_checks fs14_occ_bench \
  fs14_xcheck fs14_equivalence hold_buffers_1.4 scan_coverage_1.4 fs14_scan_cases repairs_1.4

fs14_signoff: fs14_signoff_inputs
	signoff run $(FS14_CONFIG) $(SIGNOFF_ARGS)

# SCAN COVERAGE
# Flops in the chains against every flip-flop and latch of each release's final netlist. Every flop
# outside the chains must fall in an exclusion class of its release (scripts/scan_exclusions.toml),
# and every class must match some flop.
.PHONY: scan_coverage scan_coverage_1.0 scan_coverage_1.1 scan_coverage_1.2 scan_coverage_1.3 scan_coverage_1.4
scan_coverage: scan_coverage_1.0 scan_coverage_1.1 scan_coverage_1.2 scan_coverage_1.3 scan_coverage_1.4

# $(1) release, $(2) results folder, $(3) reports folder
define scan_coverage
	@python3 scripts/scan_coverage.py --release $(1) --netlist $(2)/6_final.v --chain-report $(3)/scan_chains.txt \
	  --liberty $(SLOW_LIBERTY) --json $(WORK)/scan_coverage_$(1).json > $(WORK)/scan_coverage_$(1).txt; \
	status=$$?; grep '^scan_coverage:' $(WORK)/scan_coverage_$(1).txt; exit $$status
endef

scan_coverage_1.0: $(RESULTS)/6_final.def
	$(call scan_coverage,1.0,$(RESULTS),$(REPORTS))

scan_coverage_1.1: $(ECO_RESULTS)/6_final.def
	$(call scan_coverage,1.1,$(ECO_RESULTS),$(ECO_REPORTS))

scan_coverage_1.2: $(R12_RESULTS)/6_final.def
	$(call scan_coverage,1.2,$(R12_RESULTS),$(R12_REPORTS))

scan_coverage_1.3: $(G16_RESULTS)/6_final.def
	$(call scan_coverage,1.3,$(G16_RESULTS),$(G16_REPORTS))

# FS14_RESULTS names a prerequisite here, so it must be set above this line.
scan_coverage_1.4: $(FS14_RESULTS)/6_final.def
	$(call scan_coverage,1.4,$(FS14_RESULTS),$(FS14_REPORTS))
