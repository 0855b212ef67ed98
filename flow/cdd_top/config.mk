BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)
export BLOCK_DIR

export DESIGN_NAME = cdd_top
export DESIGN_NICKNAME = cdd_top
export PLATFORM = asap7

# LIBRARIES
# The slice enters as its routed views, one timing view a corner.
export SLICE_VIEWS = $(PROJECT_DIR)/build/cdd_slice/views
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SLICE_VIEWS)/cdd_slice.lef
# The slice's bank macro is listed too, because its wrapper is in the RTL that
# synthesis reads, although the slice itself stays a black box.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/cdd_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/cdd_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export SDC_FILE ?= $(BLOCK_DIR)/func.sdc

# SYNTHESIS
export CORNER = WC
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cdd_pkg.sv \
                       $(filter-out %/cdd_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export LANES ?= 1
export SYNTH_DEFINES = CDD_LANES=$(LANES)
export SYNTH_BLACKBOXES = cdd_slice
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

# FLOORPLAN
# The die follows the slice's abstract, so DIE_AREA and CORE_AREA are set by
# the floorplan setup from the slice's size, the channels and the aspect ratio.
export FLOORPLAN_SETUP_TCL = $(BLOCK_DIR)/setup.tcl
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/die.tcl
export DIE_AREA = 0 0 1 1
export CORE_AREA = 0 0 1 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pins.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect.tcl
export SCAN_CHAINS = 64-70:clk 71:ctl_clk
# The TAP stays off the chains, with its update register (bist_ctrl) and TDO,
# which take the falling edge of TCK and drive only the TAP and synchronizers.
export SCAN_EXCLUDE = *sync*.meta* u_tap.* bist_ctrl* tdo_reg
export SCAN_OUT_GATE = scan_en
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
# Repair aims inside Liberty's slew and capacitance limits: the first routed
# top kept slew up to 417 ps against 320 on long nets, and one scan-out gate
# 94.0 fF against 92.2, once extracted. At a 20% slew margin the second kept
# 401.7 ps on the scan inputs that run from the south edge to the slices, and
# at 40% the third kept 330.2 ps on five such nets. Their long runs lie on M5
# in the channels between slices, among parallel wires: scan_in[39] holds
# 43.6 fF over about 125 um once extracted (0.35 fF/um), where the estimate
# takes 0.17 fF/um. Slew is aimed 50% inside, so that 1.7 times the
# estimate stays within 320 ps.
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# CLOCK TREE
export FLOW_SDC = $(BLOCK_DIR)/flow.sdc
# The trunk from the port and the H-tree to the slices are built by script,
# and the tree builder works only below them. After the tree the registers
# are balanced to the slices, then the SDC is read again and timing repaired.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# On the first one-lane top, padding into a 20 ps window of the latest sink
# (560.2 ps, 143 ps after the earliest) took 1,703 buffers and left the sinks
# at 532.8 to 665.4 ps at SS. Once the branch buffers sit on their loads and
# late branches are fed one level higher, the leaves lie closer, and the
# early ones are padded into a window as in the slice.
export CLOCK_PAD_WINDOW = 20
export CLOCK_PAD_CELL = BUFx2_ASAP7_75t_L
# Centring aims the middle of the top's registers this much (ps) ahead of
# the slices' registers on placement estimates, and a negative value aims it
# later. With the branch moves and padding, a top centred 12.1 ps ahead on
# estimates came 32.1 ps ahead once routed, at SS and FF alike, so the
# estimates are aimed 20 ps behind.
export CLOCK_CENTRE_OFFSET = -20
# ROUTING
# Signals use M2 to M7, and only M7 over the slices, whose LEF blocks M1 to
# M6. M8 and M9 hold only the grid. The slice's routed GDS is merged into the
# top's.
export SETUP_SLACK_MARGIN = 10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export ADDITIONAL_GDS = $(SLICE_VIEWS)/cdd_slice.gds
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_pre.tcl
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_pre.tcl
# A route that cannot close ends after 20 iterations with its markers, and
# sign-off's routing check lists them.
export DETAILED_ROUTE_END_ITERATION = 20
# VIEWS
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/cdd_slice_typ.lib
# ECO
# Hold can be repaired on the routed database where extracted slack falls
# short of the margin (ps), with delay cells in front of the endpoints, a
# round at a time, on endpoints whose setup slack keeps the guard above its
# margin. It is off: on the second routed top (38 cells for -0.5 ps at FF)
# detailed routing stopped every time on u_scaler.top_i[7]_reg/SE without
# access points (DRT-1231), with neighbours' nets rerouted and padding too.
# The setup swaps of eco_post.tcl run either way.
export ECO_REPAIR = 0
export ECO_SETUP_MARGIN = 5
# Rounds of drive-strength repair after the swaps, each with a route of the
# touched nets (eco_post.tcl).
export ECO_RESIZE_ROUNDS = 4
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_ROUNDS = 5
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_SETUP_GUARD = 30
