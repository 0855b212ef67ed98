# HAND-OFF VIEWS
# make handoff builds both levels first, and make handoff-views writes the
# views from the routed databases as they are.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist
HANDOFF_MEMORIES := fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
HANDOFF_JOBS ?= $(NUM_CORES)
VIEWS_top := $(BUILD)/cdd_top/views

.PHONY: handoff handoff-views handoff-check

handoff: $(BUILD)/cdd_top/stamps/final.done $(BUILD)/cdd_slice/stamps/views.done
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

# TOP TIMING VIEWS AND ABSTRACT
# Written as the slice's are for the top's flow: one corner a session, from
# the functional SDC without its driving cell. The sessions share the
# constraint file that views.tcl writes, so they run one after another.
$(BUILD)/cdd_top/stamps/views.done: $(call results,cdd_top)/6_final.odb $(call results,cdd_top)/6_final.spef \
    flow/common/views.tcl flow/cdd_top/func.sdc $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_slice)/cdd_slice_$(corner).lib)
	mkdir -p $(VIEWS_top) $(dir $@)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call orfs,cdd_top,run,RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEWS_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(VIEWS_top) \
	    CORNERS=$$corner); done
	touch $@

$(VIEWS_top)/cdd_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_top)/cdd_top_$(corner).lib): \
    $(BUILD)/cdd_top/stamps/views.done ;

# PLAIN CONSTRAINTS
# One session a mode and corner on the routed database, so that the port
# delays that count from clock arrivals are written out as numbers.
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef \
    flow/$(1)/$(2).sdc flow/common/handoff_sdc.tcl $(if $(filter cdd_top,$(1)),$(VIEWS_slice)/cdd_slice_$(3).lib)
	mkdir -p $$(dir $$@)
	$$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(2)_$(3) HANDOFF_MODE=$(2) HANDOFF_SDC=$(CURDIR)/$$@ CORNERS=$(3))
endef

# COPIES
# The slice goes as the views that the top was built on. ASAP7 has one set of
# extraction rules, so sign-off's slow, typical and fast parasitics are the
# flow's extraction of the final database, handed over under each corner.
define handoff_copy
$(HANDOFF)/$(1): $(2)
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

HANDOFF_COPIES := \
  cdd_slice/cdd_slice.gds:$(VIEWS_slice)/cdd_slice.gds \
  cdd_slice/cdd_slice.lef:$(VIEWS_slice)/cdd_slice.lef \
  cdd_slice/cdd_slice.v:$(VIEWS_slice)/cdd_slice.v \
  cdd_top/cdd_top.gds:$(call results,cdd_top)/6_final.gds \
  cdd_top/cdd_top.lef:$(VIEWS_top)/cdd_top.lef \
  cdd_top/cdd_top.v:$(call results,cdd_top)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS), \
    cdd_slice/cdd_slice_$(corner).lib:$(VIEWS_slice)/cdd_slice_$(corner).lib \
    cdd_slice/cdd_slice_$(corner).spef:$(VIEWS_slice)/cdd_slice.spef \
    cdd_top/cdd_top_$(corner).lib:$(VIEWS_top)/cdd_top_$(corner).lib \
    cdd_top/cdd_top_$(corner).spef:$(call results,cdd_top)/6_final.spef)

$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy))))))
$(foreach level,cdd_slice cdd_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(foreach copy,$(HANDOFF_COPIES),$(word 1,$(subst :, ,$(copy))))) \
  $(foreach level,cdd_slice cdd_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))

handoff-views: $(HANDOFF_FILES)

# CHECK
# Every view must be present and name no folder of this machine, and no SDC
# may hold Tcl. The GDS and LEF are held against each other and the netlist.
# OpenSTA then loads, for each level, corner and mode, the netlist with the
# kit's cells, the memories and the slice's Liberty, the SPEF, the level's
# own Liberty and the SDC, and any warning fails. The checksums are written
# only when every view passes.
handoff-check:
	rm -f $(HANDOFF)/SHA256SUMS
	$(PYTHON) scripts/handoff_check.py --views $(HANDOFF) --level cdd_slice --level cdd_top:cdd_slice \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --memories $(HANDOFF_MEMORIES) \
	  --flow-home $(FLOW_HOME) --jobs $(HANDOFF_JOBS) --log $(BUILD)/checks/handoff
	cd $(HANDOFF) && sha256sum cdd_slice/* cdd_top/* > SHA256SUMS
