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
