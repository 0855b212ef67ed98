FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LANES ?= 1
IR_DIR ?= build/ir
IR_THREADS ?= 3
IR_IMAGES ?= doc/images
IR_BUMP_TABLE ?= doc/bumps.inc
IR_POWER_BLOCK ?= signoff/cdd_top.power.toml

export FLOW_HOME PYTHON

ir_results = build/$(1)/results/asap7/$(1)/base
IR_SLICE_ODB ?= $(call ir_results,cdd_slice)/6_final.odb
IR_SLICE_SPEF ?= $(call ir_results,cdd_slice)/6_final.spef
IR_SLICE_NETLIST ?= $(call ir_results,cdd_slice)/6_final.v
IR_TOP_ODB ?= $(call ir_results,cdd_top)/6_final.odb
IR_TOP_SPEF ?= $(wildcard $(call ir_results,cdd_top)/6_final.spef)
IR_TOP_NETLIST ?= $(call ir_results,cdd_top)/6_final.v
IR_SLICE_LIB ?= build/cdd_slice/views/cdd_slice_typ.lib

# The slice is fed where the top's M7 straps over slice 0 cross its M6 pins.
# Without a top database the straps are laid out from the top's settings.
IR_STRAP_ODB ?= $(wildcard $(IR_TOP_ODB))

# The specification's static drop target for the chip, per rail at 1.25
# times the workload's power, which the two levels share.
IR_CHIP_PCT := 3.0

.PHONY: ir-maps ir-test

# WORKLOAD ACTIVITY
# The bench's workload on the final netlists, over its back-to-back sweeps.
IR_BENCH := $(sort $(wildcard rtl/*.sv tb/models/*.sv tb/cells/*.sv)) tb/cdd_tb.sv \
  scripts/ir_activity.sv scripts/ir_activity.py scripts/ir_workload.sh

$(IR_DIR)/workload_slice/slice.saif: $(IR_SLICE_NETLIST) $(IR_BENCH)
	scripts/ir_workload.sh --level slice --out $(@D) --lanes $(LANES) --threads $(IR_THREADS) \
	  $(IR_SLICE_NETLIST)

$(IR_DIR)/workload_top/top.saif: $(IR_SLICE_NETLIST) $(IR_TOP_NETLIST) $(IR_BENCH)
	scripts/ir_workload.sh --level top --out $(@D) --lanes $(LANES) --threads $(IR_THREADS) \
	  $(IR_SLICE_NETLIST) $(IR_TOP_NETLIST)

# STATIC DROP
# The slice is fed at its M6 pins, the top at its bumps. The top counts each
# slice at the slice's own workload power, memory floors included.
ir_openroad = openroad -no_init -no_splash -threads $(IR_THREADS) -exit scripts/ir_map.tcl

$(IR_DIR)/slice/summary.tsv: $(IR_SLICE_ODB) $(IR_DIR)/workload_slice/slice.saif scripts/ir_map.tcl \
    scripts/bump_map.py flow/cdd_top/setup.tcl $(IR_STRAP_ODB)
	mkdir -p $(@D)
	IR_LEVEL=slice IR_OUT=$(@D) IR_ODB=$(IR_SLICE_ODB) IR_SPEF=$(IR_SLICE_SPEF) IR_SDC=flow/cdd_slice/func.sdc \
	  IR_SAIF=$(IR_DIR)/workload_slice/slice.saif IR_SAIF_SCOPE=cdd_slice IR_TOP_SETUP=flow/cdd_top/setup.tcl \
	  IR_STRAP_ODB=$(IR_STRAP_ODB) $(ir_openroad) > $(IR_DIR)/slice.log 2>&1

$(IR_DIR)/top/summary.tsv: $(IR_TOP_ODB) $(IR_DIR)/workload_top/top.saif $(IR_DIR)/slice/summary.tsv \
    scripts/ir_map.tcl scripts/bump_map.py flow/cdd_top/setup.tcl
	mkdir -p $(@D)
	IR_LEVEL=top IR_OUT=$(@D) IR_ODB=$(IR_TOP_ODB) IR_SPEF=$(IR_TOP_SPEF) IR_SDC=flow/cdd_top/func.sdc \
	  IR_SAIF=$(IR_DIR)/workload_top/top.saif IR_SAIF_SCOPE=cdd_top IR_TOP_SETUP=flow/cdd_top/setup.tcl \
	  IR_EXTRA_LIBS=$(IR_SLICE_LIB) \
	  IR_BLOCK_MW="cdd_slice $$(awk -F'\t' '$$1 == "workload_mw" {print $$2}' $(IR_DIR)/slice/summary.tsv)" \
	  $(ir_openroad) > $(IR_DIR)/top.log 2>&1

# MAPS AND LIMITS
# Both levels are drawn before the verdict, so a miss still leaves its maps.
# Each level's figure is the larger of its own map and sign-off's drop at
# 1.25 times, and the two levels add up to the chip's.
bump_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" {print $$3}' flow/cdd_top/setup.tcl)

ir-maps: $(IR_DIR)/slice/summary.tsv $(IR_DIR)/top/summary.tsv
	@status=0; \
	$(PYTHON) scripts/ir_map.py $(IR_DIR)/slice --level slice --limits signoff/cdd_slice.limits.toml \
	  --signoff build/signoff/cdd_slice/report.json --images $(IR_IMAGES) --tile-um 1 || status=1; \
	$(PYTHON) scripts/ir_map.py $(IR_DIR)/top --level top --limits signoff/cdd_top.limits.toml \
	  --signoff build/signoff/cdd_top/report.json --images $(IR_IMAGES) --tile-um 4 || status=1; \
	$(PYTHON) scripts/bump_map.py --die $$(awk -F'\t' '$$1 == "die_um" {print $$2}' $(IR_DIR)/top/summary.tsv) \
	  --pitch $(call bump_setting,bump_pitch) --pad $(call bump_setting,bump_pad) --drop $(IR_DIR)/top \
	  --image $(IR_IMAGES)/bump_map.png --table $(IR_BUMP_TABLE) --source "make ir-maps" || status=1; \
	$(PYTHON) scripts/ir_map.py --chip $(IR_DIR)/slice $(IR_DIR)/top --chip-limit $(IR_CHIP_PCT) || status=1; \
	exit $$status


ir-test:
	$(PYTHON) -m unittest -v tests/test_ir_map.py tests/test_bump_map.py
