export DESIGN_NAME = pma_slice
PMA_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export PMA_LEVEL_FILES = $(sort $(wildcard $(PMA_ROOT)/rtl/slice/*.sv))

# SLVT serves the repairs after synthesis only (FLOW_SLVT_LEVELS in flow/flow.mk).
export ASAP7_USE_VT = LVT RVT SLVT
include $(PMA_LEVEL_DIR)../common/common.mk

export PMA_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export PMA_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

include $(PMA_LEVEL_DIR)floorplan.mk

# SCAN
export PMA_SCAN_DOMAINS = core_clk $(call pma_pkg_value,SLICE_CHAINS)
