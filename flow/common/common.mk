# SETTINGS SHARED BY ALL LEVELS
# Included by flow/<level>/config.mk after DESIGN_NAME is set.

export PMA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PMA_FLOW := $(PMA_ROOT)/flow
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PMA_ROOT)/rtl/pkg/pma_pkg.sv $(sort $(wildcard $(PMA_ROOT)/rtl/common/*.sv)) $(PMA_LEVEL_FILES)

# CONSTRAINTS
# The flow reads the functional SDC with scan_en and test_mode left free, so that the shift paths
# get hold repair too; sign-off holds them by case analysis in each mode. flow.mk writes that copy.
export PMA_COMMITTED_SDC ?= $(PMA_ROOT)/constraints/$(DESIGN_NAME)_func.sdc
export SDC_FILE = $(OBJECTS_DIR)/$(DESIGN_NAME)_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^create_clock .*-name core_clk .*-period ([0-9.]+).*/\1/p' $(PMA_COMMITTED_SDC))

# SYNTHESIS
# Above 20,000 cells the stock adder map and area mapping leave the multipliers and adders
# short of the period, so ABC maps for delay on its own.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0

# CORNERS FOR REPAIR AND TIMING
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PMA_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PMA_MACRO_LIBS)
# for the partitions' typical timing views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PMA_MACRO_LIBS)
export ADDITIONAL_LIBS = $(PMA_MACRO_LIBS)
export ADDITIONAL_LEFS = $(PMA_MACRO_LEFS)
export LAYER_PARASITICS_FILE = $(PMA_FLOW)/common/rc.tcl
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 25

# FLOORPLAN
export FOOTPRINT_TCL = $(PMA_FLOW)/$(DESIGN_NAME)/pins.tcl
export POST_FLOORPLAN_TCL = $(PMA_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL ?= $(PMA_FLOW)/$(DESIGN_NAME)/macros.tcl
export TAPCELL_TCL = $(PMA_FLOW)/common/tapcell.tcl
export PDN_TCL = $(PMA_FLOW)/$(DESIGN_NAME)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(PMA_FLOW)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PMA_FLOW)/common/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL = $(PMA_FLOW)/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PMA_FLOW)/common/post_cts.tcl
export PMA_SDC_FILE = $(SDC_FILE)

# SCAN
# Chain counts per clock domain come from the RTL package.
pma_pkg_value = $(shell sed -n 's/.*localparam int $(1) = \([0-9]*\);.*/\1/p' $(PMA_ROOT)/rtl/pkg/pma_pkg.sv)
