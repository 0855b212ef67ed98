# The routed top of release 1.0 with the user mask of release 1.1. Everything
# but the RTL is release 1.0's, and the ECO's results go to the flow variant
# eco beside release 1.0's base.
include $(dir $(lastword $(MAKEFILE_LIST)))../cdd_top/config.mk

# SYNTHESIS
# The patched copy of the RTL (make eco-src).
export ECO_SRC = $(PROJECT_DIR)/build/eco/src
export VERILOG_FILES = $(ECO_SRC)/rtl/cdd_pkg.sv \
                       $(filter-out %/cdd_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
