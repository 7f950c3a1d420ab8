export DESIGN_NAME = pma_top
PMA_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
# The partitions' RTL is read for elaboration only; they are black boxes here.
export PMA_LEVEL_FILES = $(sort $(wildcard $(PMA_ROOT)/rtl/top/*.sv $(PMA_ROOT)/rtl/slice/*.sv $(PMA_ROOT)/rtl/fit/*.sv))

# SLVT serves the repairs after synthesis only (FLOW_SLVT_LEVELS in flow/flow.mk). With LVT and RVT
# alone the route ECO, which repairs setup by sizing and Vt swaps, left the estimate bus from the
# southern slice to the fit engine 4.0 ps short in sign-off (twelfth full pass).
export ASAP7_USE_VT = LVT RVT SLVT
include $(PMA_LEVEL_DIR)../common/common.mk

# PARTITIONS
# Placed views of the partitions: abstract LEF and one Liberty per corner, written by
# `make pma_slice-abstract pma_fit-abstract`.
PMA_VIEW_ROOT ?= $(PMA_ROOT)/build
PMA_VIEWS = $(PMA_VIEW_ROOT)/pma_slice/results/pma_slice $(PMA_VIEW_ROOT)/pma_fit/results/pma_fit
export SYNTH_BLACKBOXES = pma_slice pma_fit
export SYNTH_CANONICALIZE_TCL = $(PMA_FLOW)/pma_top/synth_blackboxes.tcl
export PMA_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(addsuffix .lef,$(PMA_VIEWS))
export PMA_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
# the slot macro inside the slice's RTL must be known to elaborate it
export ADDITIONAL_LIBS = $(PMA_MACRO_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PMA_MACRO_LIBS) $(addsuffix _slow.lib,$(PMA_VIEWS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PMA_MACRO_LIBS) $(addsuffix _fast.lib,$(PMA_VIEWS))

# the partitions' own layouts go into the top's GDS
export ADDITIONAL_GDS = $(PMA_VIEW_ROOT)/pma_slice/results/6_final.gds $(PMA_VIEW_ROOT)/pma_fit/results/6_final.gds

include $(PMA_LEVEL_DIR)floorplan.mk

export PRE_TAPCELL_TCL = $(PMA_FLOW)/pma_top/m7_tracks.tcl
export POST_DETAIL_PLACE_TCL = $(PMA_FLOW)/pma_top/long_wires.tcl
# The tree stage's setup repair took out 66 buffers, among them those of long_wires.tcl on 48 wires
# of 110 to 196 um, because the placement estimate read them as faster without.
export SKIP_BUFFER_REMOVAL = 1
export POST_PDN_TCL = $(PMA_FLOW)/pma_top/pdn_stacks.tcl

# CLOCK TREE
# The tree builder's own latency balancing is left out: post_cts.tcl feeds the partitions from
# the clock port and balances every group of sinks at the fast corner. The stock arguments are
# repeated, since CTS_ARGS replaces them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export PRE_CTS_TCL = $(PMA_FLOW)/pma_top/pre_cts.tcl
export POST_CTS_TCL = $(PMA_FLOW)/pma_top/post_cts.tcl
# In the partitions the flow's hold read within 8 ps of sign-off's, so 10 ps of margin serves; at
# 25 ps the top's scan paths between clock branches alone needed more buffers than the top holds.
export HOLD_SLACK_MARGIN = 10
# With a setup target of zero, sign-off read one endpoint 1 ps short after the route ECO (fifth
# full pass), so the top repairs setup to 10 ps.
export SETUP_SLACK_MARGIN = 10

# SCAN
# The top's own chains take the scan ports that the partitions leave free, core_clk first.
export PMA_SLICE_CHAINS = $(call pma_pkg_value,SLICE_CHAINS)
export PMA_FIT_CHAINS = $(call pma_pkg_value,FIT_CHAINS)
export PMA_SCAN_DOMAINS = core_clk $(call pma_pkg_value,TOP_CORE_CHAINS) rx_clk $(call pma_pkg_value,TOP_RX_CHAINS)
