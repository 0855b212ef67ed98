BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)
export BLOCK_DIR

export DESIGN_NAME = cdd_slice
export DESIGN_NICKNAME = cdd_slice
export PLATFORM = asap7

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export SDC_FILE ?= $(BLOCK_DIR)/func.sdc

# SYNTHESIS
export CORNER = WC
# The slice's own modules only, so that a change of the top's RTL leaves the
# slice's stages as they are (the Makefile hashes the same list).
SLICE_MODULES = cdd_pkg cdd_slice cdd_slice_ctrl cdd_slice_bist cdd_march cdd_lane \
                cdd_csa_tree cdd_delay_line cdd_clock_gate cdd_out_buf cdd_stage_buf \
                cdd_ram_256x64 cdd_rf_128x64
export VERILOG_FILES = $(foreach module,$(SLICE_MODULES),$(PROJECT_DIR)/rtl/$(module).sv)
export LANES ?= 1
export SYNTH_DEFINES = CDD_LANES=$(LANES)
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

# FLOORPLAN
export DIE_AREA = 0 0 85.320 106.920
export CORE_AREA = 0 0.270 85.320 106.650
export FLOORPLAN_SETUP_TCL = $(BLOCK_DIR)/setup.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
# Repair aims 30% inside Liberty's slew limit. With none, a placement
# buffer (BUFx10) kept 105 loads, which read 0.403 ns of slew once extracted
# against 0.32.
export SLEW_MARGIN = 30
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect.tcl
export SCAN_CHAINS = 0-7:clk
export SCAN_EXCLUDE = *sync*.meta*
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R

# CLOCK TREE
export FLOW_SDC = $(BLOCK_DIR)/flow.sdc
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# 15 ps, for flat timing's few ps of extra hold inside the slice, ran out of
# buffers (RSZ-0060 at 7,343) on the scan paths.
export HOLD_SLACK_MARGIN = 10
# Every clock leaf whose first sink arrives more than the window (ps) before
# the latest sink gets buffers of the tree's kind ahead of its driver, so
# that gated and free branches and the memories lie within 25 ps at SS.
export CLOCK_PAD_WINDOW = 16
export CLOCK_PAD_CELL = BUFx2_ASAP7_75t_L
# ROUTING
# Signals stay on M2 to M6 (MAX_ROUTING_LAYER above). Global routing repairs
# setup with a margin, since the routing trial kept only +3.35 ps after
# global routing; detailed routing and extraction moved it to +8.1 ps.
export SETUP_SLACK_MARGIN = 10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# ECO
# The slice meets these margins (ps) after routing, so its ECO stage only
# reports the extracted slack.
export ECO_REPAIR = 0
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
