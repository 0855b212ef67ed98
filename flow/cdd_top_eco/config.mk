# The routed top of release 1.0 with the user mask of release 1.1. Everything
# but the RTL is release 1.0's, and the ECO's results go to a flow variant of
# their own (eco, or eco_trial for the trial insertion) beside release 1.0's
# base.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../cdd_top/config.mk

# SYNTHESIS
# The patched copy of the RTL (make eco-src).
export ECO_SRC = $(PROJECT_DIR)/build/eco/src
export VERILOG_FILES = $(ECO_SRC)/rtl/cdd_pkg.sv \
                       $(filter-out %/cdd_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# START
export ECO_DIR := $(PROJECT_DIR)/flow/cdd_top_eco
export ECO_BASE = $(WORK_HOME)/results/asap7/cdd_top/base
export ECO_BASE_ODB = $(ECO_BASE)/6_final.odb
export ECO_BASE_SPEF = $(ECO_BASE)/6_final.spef

# PLACEMENT
# Fillers and decaps this far (um) around a new cell's start make room for it.
export ECO_ROOM_X = 3.0
export ECO_ROOM_Y = 0.6

# CLOCK TREE
# New flops hang on leaf buffers of their own, each fed from a branch net.
# The leaf cell is the smallest of the tree's buffers. A new net is taken at
# this wire capacitance per um of half perimeter: the trial's new clock nets
# extracted at 0.19 to 0.27 fF/um, the longest highest.
export ECO_LEAF_CELL = BUFx4_ASAP7_75t_L
export ECO_LEAF_FANOUT = 16
export ECO_LEAF_SPAN = 40
export ECO_WIRE_CAP = 0.20

# SCAN
export ECO_CLK_CHAINS = 64 65 66 67 68 69 70
export ECO_CTL_CHAINS = 71

# ROUTING
# Old wires on M1 and M2 this close (um) to a new cell are routed again, and
# old clock wires keep new cells this far away.
export ECO_WIRE_MARGIN = 0.05
# The ECO's detailed route ends after its eleventh pass. Stubborn-tile
# passes take memory by the markers left: on the third trial, with 40
# markers spread over the die, one was killed at 31 GB, and on the fourth
# the first cleared the last marker at 16 GB. The real patch has four times
# the trial's cells, so it gets five passes more than the trial needed.
export ECO_ROUTE_END_ITERATION = 10
