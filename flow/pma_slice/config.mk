export DESIGN_NAME = pma_slice
PMA_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export PMA_LEVEL_FILES = $(sort $(wildcard $(PMA_ROOT)/rtl/slice/*.sv))

# SLVT serves the repairs after synthesis only (FLOW_SLVT_LEVELS in flow/flow.mk).
export ASAP7_USE_VT = LVT RVT SLVT
include $(PMA_LEVEL_DIR)../common/common.mk

# With a setup target of zero, sign-off read eight input port paths 1.8 ps short after the route
# ECO while the flow read them 2.3 ps over (flow of the SLVT trial build), so the slice repairs
# setup to 10 ps, as the top does.
export SETUP_SLACK_MARGIN = 10

export PMA_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export PMA_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

include $(PMA_LEVEL_DIR)floorplan.mk

# SCAN
export PMA_SCAN_DOMAINS = core_clk $(call pma_pkg_value,SLICE_CHAINS)
