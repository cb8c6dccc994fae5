# PROJECT CHECKS
# The targets that sign-off does not measure. Each check exits non-zero on a miss or when it cannot
# run; its full logs stay in CHECK_DIR.


CHECK_THREADS ?= 4
CHECK_DIR ?= $(WORK)/checks

# CLOCK TREE
# Insertion delay and skew of every domain, one layout session for each mode and corner.
# $(1) is the layout (.odb or .def), $(2) its SPEF, or empty for parasitics estimated from placement.
define clock_report
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in func shift capture; do for corner in slow fast; do \
	  log=$(CHECK_DIR)/clock_$(basename $(notdir $(1)))_$${mode}_$${corner}.log; \
	  CHECK_LAYOUT=$(abspath $(1)) CHECK_SPEF=$(if $(2),$(abspath $(2))) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC_DIR=$(CHECK_SDC_DIR) \
	    $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  if grep -q '^clock_report:' $$log; then sed -n '/^clock_report:/,$$p' $$log; \
	  else tail -5 $$log; echo "clock_report: FAIL: no report, see $$log"; status=1; fi; \
	done; done; \
	exit $$status
endef

# SLVT SHARE AND UTILIZATION
define vt_share
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/vt_share_$(basename $(notdir $(1))).log; \
	CHECK_LAYOUT=$(abspath $(1)) $(LAYPNR) -exit -no_init -threads 1 scripts/vt_share.tcl > $$log 2>&1; \
	status=$$?; \
	if grep -q '^vt_share:' $$log; then sed -n '/^vt_share:/,$$p' $$log; \
	else tail -5 $$log; echo "vt_share: FAIL: no report, see $$log"; status=1; fi; \
	exit $$status
endef

# SCAN FLUSH
# The chains are traced in the netlist $(1) and held to the flow's chain report $(2), if given, and a
# pattern is then shifted through all of them in the simulator. $(3), if given, is a source copy whose
# tb/ holds the bench and macro models to use. $(4), if given, is a chain view that the traced chains
# must equal and that gives the bench its chain parameters.
define scan_flush
	@mkdir -p $(CHECK_DIR)/scan_flush
	@python3 scripts/scan_flush.py --netlist $(1) --work $(abspath $(CHECK_DIR))/scan_flush \
	  $(if $(2),--chain-report $(2)) $(if $(3),--source $(abspath $(3))) $(if $(4),--chain-view $(abspath $(4)))
	@log=$(CHECK_DIR)/scan_flush/simulation.log; \
	$(POPPY) sim -f $(CHECK_DIR)/scan_flush/files.f --top scan_flush_tb -nospecify \
	  +incdir+$(abspath $(CHECK_DIR))/scan_flush --timescale 1ns/1ps --seed 1 \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $$log 2>&1; \
	status=$$?; \
	grep '^scan_flush_tb:' $$log; \
	if [ $$status -eq 0 ] && grep -qx 'SCAN FLUSH PASS' $$log; then echo "scan_flush: pass"; \
	else grep -v '^scan_flush_tb:' $$log | tail -5; echo "scan_flush: FAIL: see $$log"; exit 1; fi
endef
