GATESYN := gatesyn
POPPY := poppy
EQCHECK := eqcheck
LAYPNR := $(shell command -v laypnr)

TOOL_THREADS ?= 8

# SYNTHESIS
# Runs tools/synth.tcl with the settings that the Makefile exports as SYNTH_*.
define run_synthesis
	mkdir -p $(dir $(SYNTH_NETLIST)) $(SYNTH_REPORTS) $(LOG_DIR)
	SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) --run-record $(SYNTH_REPORTS)/synth.run.json \
	  tools/synth.tcl > $(LOG_DIR)/1_1_synthesis.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/1_1_synthesis.log; exit 1; }
endef

# LAYOUT
# The flow's own makefile, with the layout tool standing in for openroad.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(WORK)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) $(FLOW_OVERRIDES)

# A saved database of the layout tool, written out as DEF in a session of its own.
define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_init -threads $(TOOL_THREADS) flow/write_def.tcl \
	  > $(LOG_DIR)/$(notdir $(2)).log 2>&1 || { tail -20 $(LOG_DIR)/$(notdir $(2)).log; exit 1; }
endef

# The floorplan check reads a DEF in a fresh layout session.
define check_floorplan
	$(LAYPNR) -exit -no_init -threads 1 scripts/check_floorplan.tcl
endef

# HAND-OFF VIEWS
# One layout session a corner, each with only that corner's libraries.
define write_views
	$(FLOW) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow VIEW_CORNER=slow VIEW_FIRST=1
	$(FLOW) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast VIEW_CORNER=fast VIEW_FIRST=0
endef

# TOOL PRESENCE
# A missing tool fails the run rather than skipping its checks.
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) laypnr $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# FOUR-STATE RESET CHECK
define run_xcheck
	XCHECK_DIR=$(abspath $(WORK))/xcheck tools/xcheck.sh
endef

# EQUIVALENCE
# The RTL is written as a flat reference and proved against a copy of the netlist $(1). eqcheck refuses
# paths through symbolic links and inputs in its own folder, so it runs in the real path of the build
# folder with its inputs one level down.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_DIR ?= $(WORK)/equivalence
EQUIV_CLOCKS := core_clk rx_clk scan_clk

# Scan enable is held low because layout swaps and stitches the scan flops. The scan outputs are tied low
# in the RTL and driven by the chains in layout, so they are compared in neither design.
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_PORTS := scan_out

define check_equivalence
	@test -s $(1) || { echo "equivalence: FAIL: no netlist $(1)"; exit 1; }
	@work=$$(realpath -m $(EQUIV_DIR))/$(basename $(notdir $(1))); \
	rm -rf $$work; mkdir -p $$work/inputs; \
	start=$$(date +%s); \
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(SYNTH_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --ignore-assertions --threads $(EQUIV_THREADS) \
	  --findings $$work/inputs/reference.findings -o $$work/inputs/reference.v $(SYNTH_RTL) \
	  > $$work/reference.log 2>&1 \
	  || { tail -20 $$work/reference.log; echo "equivalence: FAIL: no reference, see $$work/reference.log"; exit 1; }; \
	python3 tools/equivalence_job.py --netlist $(1) --work $$work --top $(SYNTH_TOP) \
	  --liberty $(SYNTH_LIBERTY) --clock $(EQUIV_CLOCKS) --constant $(EQUIV_CONSTANTS) \
	  --remove-port $(EQUIV_REMOVED_PORTS) --stages $(abspath $(SYNTH_REPORTS))/stages \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) || exit 1; \
	cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict:' run.log | sed 's/^.*Verdict: //' | tail -1; \
	echo "equivalence: $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -5 run.log; echo "equivalence: FAIL: see $$work/run.log"; exit 1; fi; \
	echo "equivalence: pass"
endef

# OCC TESTBENCH
# Two capture runs and four power-up runs (random and all-ones start states), each of which must end in
# BENCH PASS with the simulator's exit code 0.
OCC_BENCH_FILES := tb/occ_tb.sv rtl/occ.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_or.sv tb/models/asap7_cells.sv
OCC_BENCH_RUNS := \
  "+test=capture +func_ns=0.7112 --seed 11" \
  "+test=capture +func_ns=1.6 --seed 12" \
  "+test=powerup +func_ns=0.7112 --seed 13 --two-state=random:13 --two-state-module occ" \
  "+test=powerup +func_ns=1.6 --seed 14 --two-state=random:14 --two-state-module occ" \
  "+test=powerup +func_ns=0.7112 --seed 15 --two-state=1 --two-state-module occ" \
  "+test=powerup +func_ns=1.6 --seed 16 --two-state=1 --two-state-module occ"

define run_occ_bench
	@mkdir -p $(WORK)/occ_bench
	@status=0; index=0; \
	for run in $(OCC_BENCH_RUNS); do \
	  index=$$((index + 1)); log=$(WORK)/occ_bench/run$$index.log; \
	  $(POPPY) sim $(OCC_BENCH_FILES) --top occ_tb --threads 2 $$run > $$log 2>&1; code=$$?; \
	  last=$$(tail -1 $$log); echo "occ_bench: $$run: $$last"; \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then grep -m3 ERROR $$log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "occ_bench: PASS"; else echo "occ_bench: BENCH FAIL"; fi; \
	exit $$status
endef
