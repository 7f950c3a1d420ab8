export DESIGN_NAME = pma_fit
PMA_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export PMA_LEVEL_FILES = $(sort $(wildcard $(PMA_ROOT)/rtl/fit/*.sv))

# no macros
export MACRO_PLACEMENT_TCL =

# SLVT serves the repairs after synthesis only (FLOW_SLVT_LEVELS in flow/flow.mk).
export ASAP7_USE_VT = LVT RVT SLVT
include $(PMA_LEVEL_DIR)../common/common.mk

include $(PMA_LEVEL_DIR)floorplan.mk

# SCAN
export PMA_SCAN_DOMAINS = core_clk $(call pma_pkg_value,FIT_CHAINS)
