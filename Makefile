SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-slice

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
# THREADS
# Placement, repair and routing come out the same at the same thread count
# and differ at another, so each level's flow runs at a fixed count: the
# slice at 12, the top at 10 and the top's ECO stage at 8, the counts that
# built release 1.0.1. NUM_CORES sets the sign-off runs and the own checks.
THREADS_cdd_slice ?= 12
THREADS_cdd_top ?= 10
THREADS_ECO_cdd_slice ?= $(THREADS_cdd_slice)
THREADS_ECO_cdd_top ?= 8
LANES ?= 1
PYTHON ?= python3
BUILD := build

# The platform's config.mk overwrites DONT_USE_CELLS, so the list is given on
# ORFS's command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# The flow's SDC is the functional one with every case analysis taken out
# (flow/LEVEL/flow.sdc); sign-off reads each mode's own.
SDC_cdd_slice ?= flow/cdd_slice/flow.sdc
SDC_cdd_top ?= flow/cdd_top/flow.sdc

RTL := $(sort $(wildcard rtl/*.sv))
# The RTL that each level's synthesis reads: the slice reads its own modules
# (SLICE_MODULES of its config.mk), the top every file.
RTL_cdd_slice := $(patsubst %,rtl/%.sv,$(shell sed -n '/^SLICE_MODULES/,/^export/p' flow/cdd_slice/config.mk \
  | grep -o 'cdd_[a-z0-9_]*'))
RTL_cdd_top := $(RTL)
STAMP := $(PYTHON) scripts/stamp.py

# ORFS
# $(1) block, $(2) targets, $(3) extra variables
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS_$(1)) LANES=$(LANES) \
  SDC_FILE=$(CURDIR)/$(SDC_$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(3) $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: FORCE
FORCE:

# STAGES
# Each stage has a stamp that holds the hash of its inputs. A stage runs when
# its stamp or the stage before it changed, and ORFS keeps each stage's
# database, so a change restarts the flow where it takes effect.
define block_stages
$(BUILD)/$(1)/stamps/synth.hash: FORCE
	@$(STAMP) $$@ $(RTL_$(1)) flow/common/synth.tcl --section flow/$(1)/config.mk: \
	  --section flow/$(1)/config.mk:LIBRARIES --section flow/$(1)/config.mk:SYNTHESIS \
	  --value "LANES=$(LANES)" --value "$(DONT_USE_CELLS)"

$(BUILD)/$(1)/stamps/synth.done: $(BUILD)/$(1)/stamps/synth.hash
	$(call orfs,$(1),do-yosys)
	cp $(call results,$(1))/1_2_yosys.v $(BUILD)/$(1)/$(1).synth.v
	touch $$@

$(BUILD)/$(1)/stamps/floorplan.hash: FORCE
	@$(STAMP) $$@ $(SDC_$(1)) flow/$(1)/func.sdc $(wildcard flow/$(1)/setup.tcl flow/$(1)/die.tcl \
	  flow/$(1)/macros.tcl flow/$(1)/pdn.tcl flow/$(1)/pins.tcl) flow/common/pins.tcl \
	  flow/common/scan_swap.tcl \
	  --section flow/$(1)/config.mk:FLOORPLAN

$(BUILD)/$(1)/stamps/floorplan.done: $(BUILD)/$(1)/stamps/synth.done \
    $(BUILD)/$(1)/stamps/floorplan.hash $(BLOCK_DEPENDS_$(1))
	cp $(SDC_$(1)) $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1),do-1_synth do-floorplan)
	touch $$@

$(BUILD)/$(1)/stamps/global_place.hash: FORCE
	@$(STAMP) $$@ flow/common/scan_stitch.tcl --section flow/$(1)/config.mk:PLACEMENT

$(BUILD)/$(1)/stamps/global_place.done: $(BUILD)/$(1)/stamps/floorplan.done \
    $(BUILD)/$(1)/stamps/global_place.hash
	$(call orfs,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	touch $$@

$(BUILD)/$(1)/stamps/place.done: $(BUILD)/$(1)/stamps/global_place.done
	$(call orfs,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	touch $$@

$(BUILD)/$(1)/stamps/cts.hash: FORCE
	@$(STAMP) $$@ flow/common/clock_pre.tcl flow/common/clock_post.tcl flow/common/clock_pad.tcl flow/$(1)/flow.sdc \
	  $(wildcard flow/$(1)/clock_*.tcl) \
	  --section "flow/$(1)/config.mk:CLOCK TREE"

$(BUILD)/$(1)/stamps/cts.done: $(BUILD)/$(1)/stamps/place.done $(BUILD)/$(1)/stamps/cts.hash
	$(call orfs,$(1),do-cts)
	touch $$@

$(BUILD)/$(1)/stamps/route.hash: FORCE
	@$(STAMP) $$@ $(wildcard flow/$(1)/final_pre.tcl flow/$(1)/route_pre.tcl) \
	  --section flow/$(1)/config.mk:ROUTING

# Global and detailed routing with antenna repair.
$(BUILD)/$(1)/stamps/route.done: $(BUILD)/$(1)/stamps/cts.done $(BUILD)/$(1)/stamps/route.hash
	$(call orfs,$(1),do-5_1_grt do-5_2_route)
	cp $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_route_drt.odb
	touch $$@

# Repair of the extracted slack on the routed database, where it is short of
# the ECO margins, then filler cells.
$(BUILD)/$(1)/stamps/eco.hash: FORCE
	@$(STAMP) $$@ flow/common/eco.tcl flow/common/extract.tcl flow/$(1)/flow.sdc \
	  $(wildcard flow/$(1)/eco_pre.tcl flow/$(1)/eco_post.tcl) \
	  --section flow/$(1)/config.mk:ECO

$(BUILD)/$(1)/stamps/eco.done: $(BUILD)/$(1)/stamps/route.done $(BUILD)/$(1)/stamps/eco.hash
	$(if $(wildcard flow/$(1)/eco_pre.tcl),$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_pre.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_pre NUM_CORES=$(THREADS_ECO_$(1))))
	$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract \
	  EXTRACT_ODB=5_2_route_drt.odb EXTRACT_SPEF=5_2_eco_before.spef NUM_CORES=$(THREADS_ECO_$(1)))
	$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  NUM_CORES=$(THREADS_ECO_$(1)))
	$(if $(wildcard flow/$(1)/eco_post.tcl),$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_extract_after EXTRACT_ODB=5_2_route.odb EXTRACT_SPEF=5_2_eco_after.spef \
	  NUM_CORES=$(THREADS_ECO_$(1))))
	$(if $(wildcard flow/$(1)/eco_post.tcl),$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_post.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_post NUM_CORES=$(THREADS_ECO_$(1))))
	$(call orfs,$(1),do-5_3_fillcell do-5_route do-5_route.sdc,NUM_CORES=$(THREADS_ECO_$(1)))
	touch $$@

# Metal fill, extraction and the final report, then the merged GDS.
$(BUILD)/$(1)/stamps/final.done: $(BUILD)/$(1)/stamps/eco.done
	$(call orfs,$(1),do-finish)
	$(call orfs,$(1),do-gds)
	touch $$@

.PHONY: checks-$(1) report-$(1)
checks-$(1): $(BUILD)/$(1)/stamps/global_place.done
	$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/flow/common/checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(CURDIR)/flow/$(1)/func.sdc)

# Figures of the placed block, and of the block with its clock tree where
# that exists, for the run records.
report-$(1): $(BUILD)/$(1)/stamps/place.done
	$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc)
	if [ -e $(BUILD)/$(1)/stamps/cts.done ]; then \
	  $(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_cts \
	    REPORT_ODB=4_1_cts.odb REPORT_SDC=4_cts.sdc); fi
endef

# The top is built on the routed slice's views. Its abstract after the clock
# tree serves only CI's early check of the top.
VIEWS_slice := $(BUILD)/cdd_slice/views
BLOCK_DEPENDS_cdd_top = $(BUILD)/cdd_slice/stamps/views.done
$(foreach block,cdd_slice cdd_top,$(eval $(call block_stages,$(block))))

# SLICE ABSTRACT
# CI's early check of the top reads the slice's abstract after its clock
# tree: before the tree, the timing model gives the slice the unbuffered clock
# net's delay as insertion delay. One timing view a corner, each written in a
# session of its own.
$(BUILD)/cdd_slice/stamps/abstract.done: $(BUILD)/cdd_slice/stamps/cts.done
	$(call orfs,cdd_slice,do-generate_abstract,ABSTRACT_SOURCE=4_cts CORNERS=slow)
	$(call orfs,cdd_slice,do-generate_abstract,ABSTRACT_SOURCE=4_cts CORNERS=fast)
	$(call orfs,cdd_slice,do-generate_abstract,ABSTRACT_SOURCE=4_cts CORNERS=typ)
	touch $@

# SLICE VIEWS FOR THE TOP
# From the routed slice: its LEF, one Liberty a corner (each written in an
# openroad session of its own, from the SDC without the driving cell), its
# netlist, SPEF and GDS. The top is floorplanned, placed and routed on them.
$(BUILD)/cdd_slice/stamps/views.done: $(BUILD)/cdd_slice/stamps/final.done flow/common/views.tcl
	mkdir -p $(VIEWS_slice)
	for corner in slow fast typ; do \
	  $(call orfs,cdd_slice,run,RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEWS_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(VIEWS_slice) \
	    CORNERS=$$corner); done
	cp $(call results,cdd_slice)/6_final.v $(VIEWS_slice)/cdd_slice.v
	cp $(call results,cdd_slice)/6_final.spef $(VIEWS_slice)/cdd_slice.spef
	cp $(call results,cdd_slice)/6_final.gds $(VIEWS_slice)/cdd_slice.gds
	cp $(call results,cdd_slice)/6_final.sdc $(VIEWS_slice)/cdd_slice.sdc
	touch $@


# TARGETS
.PHONY: synth-slice floorplan-slice place-slice cts-slice abstract-slice route-slice \
  eco-slice final-slice views-slice
synth-slice: $(BUILD)/cdd_slice/stamps/synth.done
floorplan-slice: $(BUILD)/cdd_slice/stamps/floorplan.done
place-slice: $(BUILD)/cdd_slice/stamps/place.done
cts-slice: $(BUILD)/cdd_slice/stamps/cts.done
abstract-slice: $(BUILD)/cdd_slice/stamps/abstract.done
route-slice: $(BUILD)/cdd_slice/stamps/route.done
eco-slice: $(BUILD)/cdd_slice/stamps/eco.done
final-slice: $(BUILD)/cdd_slice/stamps/final.done
views-slice: $(BUILD)/cdd_slice/stamps/views.done

.PHONY: synth-top floorplan-top place-top cts-top route-top ir-early-top
synth-top: $(BUILD)/cdd_top/stamps/synth.done
floorplan-top: $(BUILD)/cdd_top/stamps/floorplan.done
place-top: $(BUILD)/cdd_top/stamps/place.done
cts-top: $(BUILD)/cdd_top/stamps/cts.done
route-top: $(BUILD)/cdd_top/stamps/route.done

# Static drop of the top's grid on the floorplan, with estimated currents.
ir-early-top: $(BUILD)/cdd_top/stamps/floorplan.done
	$(call orfs,cdd_top,run,RUN_SCRIPT=$(CURDIR)/flow/cdd_top/ir_early.tcl RUN_LOG_NAME_STEM=2_5_ir_early)

# PICTURES
LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)
TOP_LEFS = $(LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
  $(CURDIR)/$(VIEWS_slice)/cdd_slice.lef

doc/images/slice_placed.png: $(BUILD)/cdd_slice/stamps/place.done scripts/layout_image.py
	$(call orfs,cdd_slice,3_place.odb.def)
	mkdir -p $(dir $@)
	klayout -zz -r scripts/layout_image.py -rd def=$(call results,cdd_slice)/3_place.odb.def \
	  -rd lefs="$(LEFS)" -rd out=$@ -rd width=700

doc/images/top_placed.png: $(BUILD)/cdd_top/stamps/place.done scripts/layout_image.py
	$(call orfs,cdd_top,3_place.odb.def)
	mkdir -p $(dir $@)
	klayout -zz -r scripts/layout_image.py -rd def=$(call results,cdd_top)/3_place.odb.def \
	  -rd lefs="$(TOP_LEFS)" -rd out=$@ -rd width=900 -rd layers=M7

doc/images/slice_routed.png: $(BUILD)/cdd_slice/stamps/final.done scripts/layout_image.py
	mkdir -p $(dir $@)
	klayout -zz -r scripts/layout_image.py -rd def=$(call results,cdd_slice)/6_final.def \
	  -rd lefs="$(LEFS)" -rd out=$@ -rd width=700 -rd layers="M4 M5 M6"

doc/images/top_routed.png: $(BUILD)/cdd_top/stamps/final.done scripts/layout_image.py
	mkdir -p $(dir $@)
	klayout -zz -r scripts/layout_image.py -rd def=$(call results,cdd_top)/6_final.def \
	  -rd lefs="$(TOP_LEFS)" -rd out=$@ -rd width=900 -rd layers="M4 M5 M6 M7"

.PHONY: images
images: doc/images/slice_placed.png doc/images/top_placed.png doc/images/slice_routed.png \
  doc/images/top_routed.png

# CI
# The slice through global placement with its placement checks, then the
# sign-off command's lock, design, bench and early checks on both levels, and
# the floorplan and scan targets with their tests. The top's early check
# reads the slice's timing views, so the slice is taken on to its abstract.
.PHONY: ci-place ci
ci-place: checks-cdd_slice

ci: ci-place synth-top abstract-slice
	signoff run signoff/cdd_slice.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)
	signoff run signoff/cdd_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)
	signoff run signoff/cdd_slice.toml --early $(call results,cdd_slice)/3_3_place_gp.odb
	signoff run signoff/cdd_top.toml --early $(BUILD)/cdd_top/cdd_top.synth.v \
	  -D slice_views=$(call results,cdd_slice)
	$(PYTHON) scripts/check_targets.py --odb $(call results,cdd_slice)/3_3_place_gp.odb \
	  --settings flow/cdd_slice/config.mk --top-settings flow/cdd_top/config.mk
	$(PYTHON) -m unittest discover -s tests -v
	$(MAKE) --no-print-directory xcheck slvt probes

# SIGN-OFF
# Both levels from the RTL to GDS, the slice's views, the sign-off command on
# the slice and then the top, and the project's own checks on the result.
# Every part runs, and the target fails if any part failed.
.PHONY: final-top handoff signoff signoff-slice signoff-top own-checks
final-top: $(BUILD)/cdd_top/stamps/final.done

# SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=
signoff-slice: $(BUILD)/cdd_slice/stamps/views.done
	signoff run signoff/cdd_slice.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES)

signoff-top: $(BUILD)/cdd_top/stamps/final.done
	signoff run signoff/cdd_top.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES)

OWN_CHECKS := scan-shift xcheck-final slvt flat-timing clock-insertion ir-maps mbist-netlist

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

# The slice's sign-off run goes beside the top's build, and the top's beside
# the own checks that do not read it; the IR maps take sign-off's power from
# its report, so they come last. Each side logs to build/LOG.log. Sign-off
# runs the release bars.
OWN_CHECKS_BESIDE := $(filter-out ir-maps,$(OWN_CHECKS))

signoff:
	@status=0; \
	$(MAKE) --no-print-directory views-slice || exit 1; \
	$(MAKE) --no-print-directory signoff-slice SIGNOFF_FLAGS=--release > $(BUILD)/signoff_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory final-top || status=1; \
	wait $$slice || { echo "SIGNOFF FAIL: signoff-slice"; status=1; }; \
	tail -n 40 $(BUILD)/signoff_slice.log; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_FLAGS=--release > $(BUILD)/signoff_top.log 2>&1 & top=$$!; \
	for check in $(OWN_CHECKS_BESIDE); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	wait $$top || { echo "SIGNOFF FAIL: signoff-top"; status=1; }; \
	tail -n 40 $(BUILD)/signoff_top.log; \
	$(MAKE) --no-print-directory ir-maps || { echo "OWN CHECK FAIL: ir-maps"; status=1; }; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# HAND-OFF VIEWS
include flow/common/handoff.mk

# OWN CHECKS
# Scan shift, four-state reset, SLVT share, flat timing and clock insertion,
# which signoff does not measure.
include flow/common/checks.mk
include flow/common/ir.mk

# Two-lane workload, outside signoff because the bench cannot set LANES.
.PHONY: lanes2 probes
lanes2:
	sh tb/run_lanes2.sh

# Every bench run with the RTL probes (the BIST result crossing and the
# instruction register), which sign-off's bench may not reach.
probes:
	sh tb/run_probes.sh

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(BUILD)/cdd_slice
clean-top:
	rm -rf $(BUILD)/cdd_top

# SIGN-OFF POWER SOURCES
# The top's bumps as sign-off's power sources, from the floorplanned grid.
# The norm memory's Liberty gives 0.1 mW less than its estimate.
.PHONY: power-sources
power-sources: $(BUILD)/cdd_top/stamps/floorplan.done
	POWER_ODB=$(call results,cdd_top)/2_floorplan.odb POWER_SETUP=flow/cdd_top/setup.tcl \
	  POWER_OUT=signoff/cdd_top.power.toml POWER_MACRO_MW="fakeram7_128x64=0.1" \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
