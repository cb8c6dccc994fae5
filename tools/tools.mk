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
# One layout session for each corner and mode, each with only that corner's libraries. The functional
# session of a corner writes its SPEF first, so it runs ahead of the test modes. The first line of the
# LEF and the Liberty, which names the layout tool and its build, is dropped because both are committed.
VIEW_SESSIONS := slow:func fast:func slow:shift slow:capture

define write_views
	@rm -rf $(VIEWS_DIR); mkdir -p $(VIEWS_DIR)
	@for session in $(VIEW_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  echo "views: $$corner corner, $$mode mode"; \
	  $(FLOW) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$${corner}_$$mode \
	    CORNERS=$$corner VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    > /dev/null 2>&1 || { tail -20 $(LOG_DIR)/7_views_$${corner}_$$mode.log; exit 1; }; \
	done
	@for file in $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib; do \
	  sed -i '1{/generated-by: laypnr/d}' $$file || exit 1; \
	done
endef

# VIEW READ-BACK
# Each part of scripts/views_check.tcl runs in a fresh layout session: the LEF, then for each corner
# the netlist with its SPEF and the three SDCs, then the Liberty model timed against that netlist.
# The GDS must equal the flow's.
VIEWS_CHECK_DIR = $(WORK)/views_check
VIEWS_TOLERANCE_PS ?= 1.0

define check_views
	@rm -rf $(VIEWS_CHECK_DIR); mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	if cmp -s $(CHECK_VIEWS_DIR)/$(DESIGN).gds $(RESULTS)/6_final.gds; then echo "views_check: gds: pass"; \
	else echo "views_check: gds: FAIL: $(CHECK_VIEWS_DIR)/$(DESIGN).gds differs from the final GDS"; status=1; fi; \
	for step in lef:none netlist:slow model:slow netlist:fast model:fast; do \
	  part=$${step%:*}; corner=$${step#*:}; log=$(VIEWS_CHECK_DIR)/$${part}_$$corner.log; \
	  case $$corner in slow) liberty="$(SLOW_LIBERTY)" ;; fast) liberty="$(FAST_LIBERTY)" ;; *) liberty= ;; esac; \
	  CHECK_PART=$$part CHECK_CORNER=$$corner CHECK_VIEWS=$(abspath $(CHECK_VIEWS_DIR)) CHECK_DESIGN=$(DESIGN) \
	    CHECK_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CHECK_DEF=$(abspath $(RESULTS))/6_final.def \
	    CHECK_LIBERTY="$$liberty" CHECK_FIGURES=$(abspath $(VIEWS_CHECK_DIR))/ports_$$corner.txt \
	    CHECK_WORK=$(abspath $(VIEWS_CHECK_DIR)) CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	    timeout 1200 $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) scripts/views_check.tcl > $$log 2>&1 || status=1; \
	  grep -q "^views_check: $$part: pass$$" $$log || status=1; \
	  if grep -q '^views_check:' $$log; then grep '^views_check:' $$log | head -40; \
	  else tail -5 $$log; echo "views_check: $$part $$corner: FAIL: no report, see $$log"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "views_check: pass"; else echo "views_check: FAIL"; fi; \
	exit $$status
endef

# TOOL PRESENCE
# A missing tool fails the run rather than skipping its checks.
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) laypnr $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# FOUR-STATE RESET CHECK
# The RTL by default, or a netlist given as XCHECK_NETLIST with the kit's cell models.
XCHECK_DIR ?= $(WORK)/xcheck
XCHECK_NETLIST ?=
XCHECK_THREADS ?= 2
XCHECK_START ?=

define run_xcheck
	XCHECK_DIR=$(abspath $(XCHECK_DIR)) XCHECK_NETLIST=$(XCHECK_NETLIST) XCHECK_THREADS=$(XCHECK_THREADS) XCHECK_START=$(XCHECK_START) \
	  XCHECK_CELL_MODELS=$(PLATFORM_DIR)/verilog/stdcell tools/xcheck.sh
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
# Each OCC runs in four views: RTL, its cells of the final netlist in zero delay, and the same
# cells with the slow (sdf) and the fast (sdf_fast) corner's delays of the routed layout. A run
# passes only with exit code 0, a result row and BENCH PASS, and a view that cannot be built
# fails all its runs.
OCC_BENCH_DIR = $(WORK)/occ_bench
OCC_BENCH_RTL := rtl/occ.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_or.sv tb/models/asap7_cells.sv
OCC_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# A later release may run a patched copy of the bench in every view.
OCC_TB ?= tb/occ_tb.sv

# OCC, functional clock period in ns, its clock and reset ports
OCC_UNITS := core:0.7112:core_clk:core_rst_n rx:1.6:rx_clk:rx_rst_n

# View, test, start state and seed
OCC_CASES := \
  "rtl capture random 11" "rtl capture ones 12" "rtl powerup random 13" "rtl powerup ones 14" \
  "rtl sweep random 15" \
  "gate capture random 21" "gate capture ones 22" "gate powerup random 23" "gate powerup ones 24" \
  "gate powerup zeros 25" "gate sweep random 26" \
  "sdf capture random 31" "sdf capture ones 32" "sdf powerup random 33" "sdf powerup ones 34" \
  "sdf powerup zeros 35" "sdf sweep random 36" \
  "sdf_fast capture random 41" "sdf_fast capture ones 42" "sdf_fast powerup random 43" \
  "sdf_fast powerup ones 44" "sdf_fast powerup zeros 45" "sdf_fast sweep random 46"

# With delays, an out edge is matched to a source edge up to 0.25 ns before it (the longest
# path, rx scan_clk through the delay line, takes 0.20 ns at SS), and widths and spacings get
# 20 ps for the duty cycle lost in the buffers. The shift constraints time scan_en from the
# scan_clk fall with at most 1 ns of input delay, so the controls change 0.1 to 0.9 ns after
# the fall, inside the timed budget.
OCC_SDF_PLUSARGS := +delay_ns=0.25 +edge_tolerance_ns=0.02 +earliest_change_ns=0.1 +latest_change_ns=0.9

# The fast view takes the minimum of each FF delay, the fastest case. Its longest path, again rx
# scan_clk through the delay line, takes 0.124 ns, so edges are matched up to 0.16 ns back, and
# the buffers lose 3.2 ps of duty cycle, so widths get 10 ps. Both keep the margins of the slow
# view. The input delays of scan_en do not change with the corner, nor does the control window.
OCC_SDF_FAST_PLUSARGS := +delay_ns=0.16 +edge_tolerance_ns=0.01 +earliest_change_ns=0.1 +latest_change_ns=0.9

define run_occ_bench
	@rm -rf $(OCC_BENCH_DIR); mkdir -p $(OCC_BENCH_DIR)
	@for corner in slow fast; do \
	  case $$corner in slow) liberty="$(SLOW_LIBERTY)" ;; fast) liberty="$(FAST_LIBERTY)" ;; esac; \
	  OCC_SDF_LIBERTY="$$liberty" OCC_SDF_LAYOUT=$(OCC_LAYOUT) OCC_SDF_SPEF=$(OCC_SPEF) \
	    OCC_SDF_FILE=$(OCC_BENCH_DIR)/$(DESIGN)_$$corner.sdf $(LAYPNR) -exit -no_init -threads 2 scripts/occ_sdf.tcl \
	    > $(OCC_BENCH_DIR)/sdf_$$corner.log 2>&1 \
	    || { tail -5 $(OCC_BENCH_DIR)/sdf_$$corner.log; echo "occ_bench: no $$corner SDF"; }; \
	done
	@for unit in $(OCC_UNITS); do \
	  set -- $$(echo $$unit | tr : ' '); \
	  for corner in slow fast; do \
	    python3 scripts/occ_netlist.py --netlist $(OCC_NETLIST) --instance u_$${1}_occ \
	      --port $$3=func_clk --port scan_clk=scan_clk --port test_mode=test_mode --port scan_en=scan_en \
	      --port $$4=reset_n --models $(OCC_CELL_MODELS) --output $(OCC_BENCH_DIR)/$$1.v \
	      --cells $(OCC_BENCH_DIR)/$${1}_cells.v --list $(OCC_BENCH_DIR)/$${1}_cells.txt \
	      $$(test -s $(OCC_BENCH_DIR)/$(DESIGN)_$$corner.sdf && echo --sdf $(OCC_BENCH_DIR)/$(DESIGN)_$$corner.sdf \
	         --sdf-output $(OCC_BENCH_DIR)/$${1}_$$corner.sdf) \
	      || echo "occ_bench: no netlist view of u_$${1}_occ"; \
	  done; \
	done
	@printf '%-4s %-8s %-7s %-6s %5s %3s %3s %6s %6s %8s %8s %8s %8s %8s %6s\n' occ view test start \
	  reqs min max toscan tofunc sw_high sw_low high low limit errors
	@status=0; \
	for unit in $(OCC_UNITS); do \
	  set -- $$(echo $$unit | tr : ' '); name=$$1; period=$$2; \
	  for case in $(OCC_CASES); do \
	    set -- $$case; view=$$1; test=$$2; start=$$3; seed=$$4; \
	    log=$(OCC_BENCH_DIR)/$$name-$$view-$$test-$$start.log; \
	    plusargs="+occ=$$name +view=$$view +test=$$test +start=$$start +func_ns=$$period +trace=1"; \
	    case $$view:$$start in \
	      rtl:random) options="--two-state=random:$$seed --two-state-module occ" ;; \
	      rtl:ones) options="--two-state=1 --two-state-module occ" ;; \
	      *:random) options="-initreg random:$$seed" ;; \
	      *:ones) options="-initreg 1" ;; \
	      *:zeros) options="-initreg 0" ;; \
	    esac; \
	    sdf=; case $$view in \
	      rtl) files="$(OCC_TB) $(OCC_BENCH_RTL)" ;; \
	      gate) files="$(OCC_TB) $(OCC_BENCH_DIR)/$$name.v $(OCC_BENCH_DIR)/$${name}_cells.v"; \
	        options="$$options -nospecify" ;; \
	      sdf) sdf=$(OCC_BENCH_DIR)/$${name}_slow.sdf; \
	        files="$(OCC_TB) $(OCC_BENCH_DIR)/$$name.v $(OCC_BENCH_DIR)/$${name}_cells.v"; \
	        options="$$options -sdf max:occ_tb.dut=$$sdf +notimingchecks"; \
	        plusargs="$$plusargs $(OCC_SDF_PLUSARGS)" ;; \
	      sdf_fast) sdf=$(OCC_BENCH_DIR)/$${name}_fast.sdf; \
	        files="$(OCC_TB) $(OCC_BENCH_DIR)/$$name.v $(OCC_BENCH_DIR)/$${name}_cells.v"; \
	        options="$$options -sdf min:occ_tb.dut=$$sdf +notimingchecks"; \
	        plusargs="$$plusargs $(OCC_SDF_FAST_PLUSARGS)" ;; \
	    esac; \
	    missing=; for file in $$files $$sdf; do \
	      test -s $$file || missing="$$missing $$file"; done; \
	    if [ -n "$$missing" ]; then \
	      echo "$$name $$view $$test $$start: cannot run, missing$$missing"; status=1; continue; \
	    fi; \
	    timeout 600 $(POPPY) sim $$files --top occ_tb --threads 2 --seed $$seed $$plusargs $$options \
	      > $$log 2>&1; code=$$?; \
	    row=$$(sed -n 's/^occ_tb: row //p' $$log); last=$$(grep '^BENCH ' $$log | tail -1); \
	    if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ -z "$$row" ]; then \
	      echo "$${row:-$$name $$view $$test $$start: no result, exit $$code}   FAIL"; \
	      grep -m3 ERROR $$log; status=1; \
	    else \
	      echo "$$row"; \
	    fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "occ_bench: PASS"; else echo "occ_bench: BENCH FAIL"; fi; \
	exit $$status
endef
