FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
STA ?= sta
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2

export FLOW_HOME

checks_results = build/$(1)/results/asap7/$(1)/base
checks_netlist = $(firstword $(wildcard $(call checks_results,$(1))/6_final.v) \
  $(call checks_results,$(1))/1_2_yosys.v)

.PHONY: xcheck xcheck-final slvt scan-shift mbist-netlist flat-timing clock-insertion checks-test

# FOUR-STATE RESET
# The RTL, or the netlists given, for example a level's final netlist with
# the slice's: XCHECK_NETLISTS="top.v slice.v".
XCHECK_NETLISTS ?=

xcheck:
	bash scripts/xcheck.sh --out $(CHECKS_DIR)/xcheck $(XCHECK_NETLISTS)

xcheck-final:
	bash scripts/xcheck.sh --out $(CHECKS_DIR)/xcheck_final \
	  $(call checks_results,cdd_top)/6_final.v $(call checks_results,cdd_slice)/6_final.v

# SLVT SHARE
# Each level's final netlist, or its synthesized one before the flow ends.
SLVT_NETLISTS ?= $(call checks_netlist,cdd_slice) $(call checks_netlist,cdd_top)

slvt:
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLISTS)

# SCAN SHIFT
SCAN_LEVELS ?= slice top

scan-shift:
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  bash scripts/scan_shift.sh --level $$level --out $(CHECKS_DIR)/scan_shift/$$level || status=1; \
	done; \
	exit $$status

# MEMORY BIST ON THE NETLISTS
# The top's final netlist with the slice's, eight times over.
MBIST_NETLISTS ?= $(call checks_results,cdd_top)/6_final.v $(call checks_results,cdd_slice)/6_final.v

mbist-netlist:
	bash scripts/mbist_netlist.sh --out $(CHECKS_DIR)/mbist_netlist \
	  $(MBIST_NETLISTS)

# FLAT TIMING
# One OpenSTA session for each mode and corner, on both levels' routed
# netlists and parasitics.
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= ss ff

flat-timing:
	mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS_DIR)/flat_timing/$$mode.$$corner.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/flat_timing \
	      $(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl \
	      > $$log 2>&1 || status=1; \
	    grep '^FLAT' $$log || echo "FLAT FAIL: $$mode at $$corner gave no verdict, see $$log"; \
	    grep -q '^FLAT PASS' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# CLOCK INSERTION
# Insertion and skew of the functional clock tree, at both corners, with the
# arrivals by group of sinks. CLOCK_LEVEL=slice measures the slice's routed
# tree alone and judges its span.
CLOCK_CORNERS ?= ss ff
CLOCK_LEVEL ?= chip
clock_log = $(CHECKS_DIR)/clock_insertion/$(if $(filter slice,$(CLOCK_LEVEL)),slice.)func.$(1).log

clock-insertion:
	mkdir -p $(CHECKS_DIR)/clock_insertion
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(call clock_log,$$corner); \
	  CHECK_LEVEL=$(CLOCK_LEVEL) CHECK_MODE=func CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/clock_insertion \
	    $(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_insertion.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -E '^(CLOCK|FLAT|GROUP|GOAL)' $$log || echo "CLOCK FAIL: $$corner gave no verdict, see $$log"; \
	  grep -q '^CLOCK PASS' $$log || status=1; \
	done; \
	exit $$status

# TESTS
# Each check on inputs made to fail it, and the scan shift and SLVT share
# on inputs made to pass.
checks-test:
	$(PYTHON) -m unittest -v tests/test_slvt_share.py tests/test_xcheck.py \
	  tests/test_scan_shift.py tests/test_flat_checks.py tests/test_mbist_netlist.py
